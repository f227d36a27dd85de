# Slew limit on every pin of the top, read after the mode's constraints
# The lane's timing model gives its pins no slew limit, and the ports have
# none either, so the flow's repairs and sign-off's slew check passed long
# nets into the lanes and to the ports: up to 686 ps at a lane input pin
# and 1,032 ps at scan_out[0] at SS on release 1.0's top, where the cells
# allow 320 ps. The cells' limit is set on the design, which holds every
# pin without a tighter limit of its own to it. In ps, as the rest.
set_max_transition 320 [current_design]
