e1226f89985ec09fe90a7ca1bc344fef  build/mlse_tile/flow/final.def
5dbb58b087a2c569d40a0d89115f4605  build/mlse_top/flow/final.def
d1e11156d1e5ec4df0466ff3314b9234  build/mlse_top_eco1/flow/final.def
