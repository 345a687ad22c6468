929ac0219e16721490f6d843e41c08b3  build/s160/flow/final.def
923e861d1f1db4de27dc689e7c8fbfc0  build/s160/flow/final.v
