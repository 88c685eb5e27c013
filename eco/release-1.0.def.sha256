126947e89b4ddcdbca3b41edfdd31b1c9adfb54b6a1f4166c738580aee735def  build/flow/final/terrapin_lar.def
