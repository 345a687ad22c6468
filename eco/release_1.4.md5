dab8964e6175e817fc87b1dfea3c8f78  build/s160/flow/final.def
94de4cac0c6252f2a5d15ded04055b70  build/s160/flow/final.v
