78f8d622494c63d6f71a020efc0090a7  build/lp/flow/final.def
8e8f701927ad29f8922cf0acb2012cfd  build/lp/flow/final.v
