c3b827be108975b1327743fa2eddfe30  build/eco/flow/final.def
8eef0768e81a07bc19c228d13249990a  build/eco/flow/final.v
