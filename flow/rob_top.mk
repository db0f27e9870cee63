# Top level settings

DESIGN := rob_top
DESIGN_JSON := designs/rob_top.json
EARLY_INPUT := 1_synth.v
FLOW_SDC := flow/sdc/rob_top.flow.sdc

# Synthesis
VT_LIST := LVT RVT SLVT
MACROS := fakeregfile_128x64
CLOCK_PERIOD_PS := 888.9
KEEP_MODULES := rob_cpl_router rob_ar_arb rob_req_in rob_drr rob_rel_fifo rob_regs
BLACKBOXES := rob_slice
