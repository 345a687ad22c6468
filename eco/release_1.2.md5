db6f5666968df4ea282d32a8f7e886ff  build/g3/flow/final.def
eee17212c63d4d297fa9fd9db2e19d5d  build/g3/flow/final.v
