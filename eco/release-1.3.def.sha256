5c9480323cc6d41002db5b8530bb9a06780d034c25be07f08693a3d91d3674ac  build/eco3/final/terrapin_lar.def
