e1226f89985ec09fe90a7ca1bc344fef  build/mlse_tile/flow/final.def
c44afe473870f8efdef9f4023d38f19c  build/mlse_top/flow/final.def
4e7785764d60f96f00c091dee358a13d  build/mlse_top_eco1/flow/final.def
