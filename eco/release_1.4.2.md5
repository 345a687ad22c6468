bf937a075ed8a98d75f2b33ad05ac25b  build/s160/flow/final.def
cd20a51dfa033448fc88e89b86c54afc  build/s160/flow/final.v
