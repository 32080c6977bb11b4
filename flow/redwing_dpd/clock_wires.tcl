# CLOCK WIRES
# The shift stage estimates the clock wires as the clock stage does. With the
# platform's 51 ohm/um the trunk and the SRAM branches looked slow, and repair
# put 1,558 hold buffers on shift paths.
set_wire_rc -clock -layer M5
