b8c8638cc43ddbf1a21166781a489020  build/g3/flow/final.def
65261034aa2f4e26a2dfa5548872ecf8  build/g3/flow/final.v
