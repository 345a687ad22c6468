de7f996c84e5ab7a6af2d44d032df2bf  build/lp/flow/final.def
bc2822ad0ef4baaf9db1b622119e6437  build/lp/flow/final.v
