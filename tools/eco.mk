# the ECO of release 1.1: the patch is placed and routed on the released database, and its final
# database is held to the checks of the released final stage
eco_patch_CHECKS := placement power_grid clocked routed
eco_final_CHECKS := $(final_CHECKS)
eco_patch_ALLOW := $(final_ALLOW)
eco_final_ALLOW := $(final_ALLOW)
