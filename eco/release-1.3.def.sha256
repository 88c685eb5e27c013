3b78ed349e82c3b2f54b9064718185823df09986cbd453d778477698620dacf4  build/eco3/final/terrapin_lar.def
