0fa17133e7b941d3dffee41b5fb3d7eb  build/flow/final.def
644c362a9c47c963db900628ae1ede39  build/flow/final.v
