# Layout stream

set layout $::env(LAYOUT_DIR)

read_db $layout/6_final.odb

# Merge the cells' layouts
# The kit ships no layout for its memory macros, so they stay empty boxes with their pins.
write_gds -tech $::env(KIT_LAYER_MAP) -cells $::env(KIT_GDS) -allow_empty {fakeram7_.*} $layout/6_final.gds
