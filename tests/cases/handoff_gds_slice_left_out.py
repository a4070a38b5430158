# The subsystem streamed without the slice's layout: its urr_slice cell keeps
# nothing, so the SRAM placements and the comparison with the slice fail
subsystem_layout.cell("urr_slice").clear()
