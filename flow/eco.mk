# Settings of the routed-design ECO (make eco), apart from config.mk so that
# a change to them redoes the ECO and not the stages before it

# Hold in shift is repaired once more on the routed design, timed in that
# mode alone, to keep release 1.2's hold of +16.0 ps at sign-off. Against
# sign-off, our extraction reads register paths up to 5 ps longer at FF
# (run r20), so the margin is 16 + 3 ps, the few paths further off being
# left more by the delay steps of the hold cells. Port paths get
# ECO_PORT_HOLD_GUARD more (see eco.tcl).
export ECO_HOLD_MARGIN = 19
export ECO_PORT_HOLD_GUARD = 10
