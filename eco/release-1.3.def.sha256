0c7f5d6c146833ddf7dc8004e7dbb60afe17b396b0799e0cd2aded2dfdb1c7a9  build/eco3/final/terrapin_lar.def
