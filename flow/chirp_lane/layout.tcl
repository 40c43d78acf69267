# Lane partition layout settings

# Hold the die outline fixed at RTL freeze, in um
set DIE_WIDTH 208.71
set DIE_HEIGHT 66.42

# Leave one row height between core and die
set CORE_MARGIN 0.27

# Start the cells and macros at this share of the core, in percent
set CORE_UTILIZATION 54
set UTILIZATION_TOLERANCE 1.5

# Place the slot RAMs in a row on the south edge, west to east.
# Their pins are on the west edge on M4, so MY turns them east. Slots 0
# and 1 face each other across one pin channel, slots 2 and 3 across
# the other, and slots 1 and 2 stand back to back.
set MACRO_MASTER fakeram_256x64
set MACRO_EDGE south
set MACRO_ORIENTATIONS {MY R0 MY R0}
set MACRO_CHANNEL 18.9
set MACRO_HALO 2.16

# Start the row of RAMs this far from the west core edge, in um.
# Flush with it, the row leaves the predictor one piece of the core. A row
# in the middle split the predictor, and its nets across the RAMs became
# the longest paths at global route.
set MACRO_ROW_WEST 0

# Place the link pins on the west edge and all others on the east edge
set WEST_PINS {rx_clk rst_rx_n rx_data* rx_valid}
set PIN_LAYER M4

# Spread cells to this density in global placement
set PLACE_DENSITY 0.62

# Route signals on M2 to M6 (cell pins on M1)
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Build the grid from M1 and M2 rails and M5 and M6 straps, with pins on M6
set PDN_LAYERS {M1 M2 M5 M6}
set PDN_PIN_LAYER M6

# Stitch chains of at most this many flops, with this headroom in percent
set SCAN_MAX_LENGTH 300
set SCAN_HEADROOM 20
