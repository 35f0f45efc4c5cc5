DESIGN ?= sre
THREADS ?= 4
MACROS ?= fakeram_256x64 fakeregfile_128x64

# synthesis
RTL_FILE_LIST ?= rtl/files.f
SDC_FILE ?= constraints/func.sdc

# floorplan: the outline fixed at rtl freeze, from 56% utilization of the synthesized cells and memories
# as a 1.5:1 die, and the core 2.16 um inside it
CORE_UTILIZATION ?= 56
CORE_ASPECT ?= 1.5
CORE_MARGIN ?= 2.16
export DIE_WIDTH ?= 282.096
export DIE_HEIGHT ?= 187.92
MACRO_TABLE_PATTERN ?= *restab*
MACRO_HISTORY_PATTERN ?= *hist*
MACRO_MAP_PATTERN ?= *map*
MACRO_CHANNEL ?= 8.0
MACRO_PAIR_GAP ?= 2.0
# leaves 14.4 um of rows between map pairs inside the halos, enough for taps at both ends
MAP_PAIR_GAP ?= 18.4
MACRO_HALO ?= 2.0
TAP_DISTANCE ?= 25
ROW_MIN_WIDTH ?= 14.0
SCAN_ENABLE_PORT ?= scan_en

# placement
PLACE_DENSITY ?= 0.62
PLACE_SEED ?= 1
# spare gates of each kind in every island, and the setup slack kept on the map merge
# the layout stage's environment does not list these two, so they are exported
export SPARE_COUNT ?= 10
export MERGE_SLACK_LIMIT ?= 60.0

# clock tree: buffer, skew bound (ps) and the hold slack kept by repair (ps)
# the layout stage's environment does not list the settings below either, so they are exported
export CTS_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW ?= 40
export HOLD_MARGIN ?= 5
# hold slack (ps) added during repair at the registers that data inputs reach, for sign-off's earlier port reference
export PORT_HOLD_MARGIN ?= 6
# tree levels by which each memory's clock feed moves up from the leaves' level
export MEMORY_CLOCK_LEAD ?= 2

# routing: the router's iteration limit
export ROUTE_ITERATIONS ?= 64

# final: fill cells, one kind for each threshold flavour, since the implant differs
export FILL_CELLS ?= FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
