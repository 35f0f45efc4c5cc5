# the views and their read-back time each input of a gate on its own, as sign-off's timer does. By default
# laypnr times two inputs on one net as switching together, and write_timing_model then gives the read-data
# outputs early arcs up to 11.8 ps faster than the flat timing of the same session.
set_joint_inputs 0
