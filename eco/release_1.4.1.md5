7024b2efa7ea942eff5a8ff397b24b1b  build/s160/flow/final.def
33c331e724a2f253940530ce913494ba  build/s160/flow/final.v
