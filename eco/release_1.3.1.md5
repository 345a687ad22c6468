90d7497f8818a50ea0a39dca298bd0f3  build/g2/flow/final.def
938477713e0471f302ef878b07d244b2  build/g2/flow/final.v
