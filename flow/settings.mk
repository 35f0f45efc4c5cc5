DESIGN ?= sre
THREADS ?= 4
MACROS ?= fakeram_256x64 fakeregfile_128x64

# synthesis
RTL_FILE_LIST ?= rtl/files.f
SDC_FILE ?= constraints/func.sdc

# floorplan
CORE_UTILIZATION ?= 56
CORE_ASPECT ?= 1.5
CORE_MARGIN ?= 2.16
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
