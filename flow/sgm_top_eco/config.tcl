# sgm_top_eco layout settings: the change on the routed base top

# spares
# The registers of the change take the spare scan flip-flops. A patch cell
# takes a spare of its own kind, and an inverter or buffer may take the
# cells listed after its own.
set spare_register SDFHx1_ASAP7_75t_L
set spare_alternatives {
    AND2x2_ASAP7_75t_L {AND2x2_ASAP7_75t_L}
    AO22x1_ASAP7_75t_L {AO22x1_ASAP7_75t_L}
    NAND2x1_ASAP7_75t_L {NAND2x1_ASAP7_75t_L}
    NOR2x1_ASAP7_75t_L {NOR2x1_ASAP7_75t_L}
    INVx2_ASAP7_75t_L {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
    BUFx2_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    BUFx8_ASAP7_75t_L {BUFx8_ASAP7_75t_L}
    AOI22x1_ASAP7_75t_L {AOI22x1_ASAP7_75t_L}
    OAI22x1_ASAP7_75t_L {OAI22x1_ASAP7_75t_L}
    XOR2x1_ASAP7_75t_L {XOR2x1_ASAP7_75t_L}
}
# distance (um) within which a spare of the cell's own kind is taken before
# a nearer alternative
set spare_reach 20

# A patch cell that drives more kept inputs than this is copied onto more
# spares, each driving a share of them. A spare NAND2x1 took 115 ps into six
# kept inputs 30 to 60 um apart at 1.5 GHz (223 ps of slew).
set split_fanout 4

# inputs that the patch joins more than long_wire_reach um from a driver of
# at most long_wire_strength (the x figure of its cell) move to a spare
# driver beside it
set long_wire_reach 40
set long_wire_strength 2
set long_wire_driver BUFx8_ASAP7_75t_L

# hold: a new register whose D keeps less than this (ps) before routing takes
# a spare buffer in front of D, when its setup keeps the second figure
set hold_pad_margin 10
set setup_pad_margin 60
set pad_buffer BUFx2_ASAP7_75t_L

# routing: a held net within this many um of a violation that the router
# left is routed again in the next round
set release_reach 0.3

# the buffer of an input port that the base left unread
set port_buffer BUFx2_ASAP7_75t_L

# the hold of a register behind a clock gate
set hold_inverter INVx2_ASAP7_75t_L
set hold_mux AO22x1_ASAP7_75t_L
