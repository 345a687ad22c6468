# release 1.5, the speed grade's power recovery: the speed grade's settings, and over them those that
# differ for the gated design
include s160/settings.mk
LAYOUT_SETTINGS += s160/settings.mk
