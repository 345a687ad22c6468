d2357ef880a84a7a13bda1c589037022  build/lp/flow/final.def
40797ed4ed5427b39578e423ee37b12a  build/lp/flow/final.v
