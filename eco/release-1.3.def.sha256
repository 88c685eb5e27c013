0c5076eb66897d5f571c7e7207d59273a06c93af940166828c63b1b03e73d0d2  build/eco3/final/terrapin_lar.def
