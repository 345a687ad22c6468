8ee0ef1ed9ad8264adcc60ce137fbfa6  build/g2/flow/final.def
6d7160ae7aabf82865909e372606770b  build/g2/flow/final.v
