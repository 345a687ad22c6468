ecbf6b934940cacbe57d27df76d60ea6  build/g3/flow/final.def
42a66c1f3184d6a3e7249c741727a7e2  build/g3/flow/final.v
