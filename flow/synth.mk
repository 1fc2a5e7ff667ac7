# synthesis
# LVT gives the flops, clock buffers and the bulk of the logic. RVT is
# loaded for the clock-gate cell that erat_clock_gate instantiates. RVT and
# SLVT are barred during synthesis by the Makefile, so SLVT enters only
# through the repairs, which keeps it well under the 35% limit
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
