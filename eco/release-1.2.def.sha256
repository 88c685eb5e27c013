8ae4c68550542d44bc977484d221e2f85111579fabd691658f0c1fe5cff01acd  build/eco2/final/terrapin_lar.def
