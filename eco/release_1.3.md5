3a29aaa3c7faadcc5c9e496501e34c14  build/g2/flow/final.def
cca8a1938358356b5dfcde661dae90af  build/g2/flow/final.v
