source $platform/setRC.tcl

# the platform leaves the power layers without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M4-M7

# repairs keep to lvt and slvt, as synthesis does, and never use the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* ICG* *_ASAP7_75t_R}
