12c13425823ac880a02ec5dbb8e6ceafbc7faa50c031148d47a7cc84f1d55dad  build/eco1/final/terrapin_lar.def
