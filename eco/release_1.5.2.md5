585002c0d7f8b8434df206583523b1da  build/lp/flow/final.def
a250afb244831350feb703abdf6734c0  build/lp/flow/final.v
