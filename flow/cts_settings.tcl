# Yarra-TCM clock tree settings

# Leaf groups
# Every clock gate is copied so that each copy drives one group of at most
# this many registers within this half perimeter (um), placed at the group's
# centroid. A group of up to 12 registers gets the small gate. The ungated
# registers get groups of the same size, each driven by a buffer whose delay
# matches the gate's.
set cts_group_size 32
set cts_group_span 36
set cts_gate_masters {12 ICGx2_ASAP7_75t_SL 32 ICGx5_ASAP7_75t_SL}
set cts_group_buffer BUFx5_ASAP7_75t_SL

# Leaf sizes
# A leaf driver steps up one size where its registers see more than this
# clock slew (ps) at SS on the placement estimate. Run 14's extracted tree,
# stepped at 70 ps, had leaves of up to 159 ps at SS (small copied gates
# driving groups 23 um wide) and 370 clock pins over the 60 ps limit at TT,
# so the step now comes earlier.
set cts_leaf_slew 50
set cts_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
                    ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set cts_buffer_sizes {BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Trunk
set cts_trunk_buffer BUFx24_ASAP7_75t_SL

# Tree above the gates
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_region_sinks 10
# Hold margin over the 8 ps uncertainty, the same as at global route: the
# repair on extracted parasitics after detailed routing fixes what the
# placement estimate misses, and 10 ps here padded every scan hop
set cts_hold_margin 5

# Macro clock taps
# Each SRAM clock pin joins the tree within reach (um) where the arrival at
# the tap, plus its wire estimated as linear + square * length (ps), comes
# nearest the earliest register that writes it less the lead (ps), but no
# more than the early limit (ps) before the latest register.
set cts_macro_lead 30
set cts_macro_early 40
set cts_macro_reach 60
set cts_macro_wire_linear 0.06
set cts_macro_wire_square 0.0019
set cts_macro_buffer BUFx8_ASAP7_75t_SL
set cts_macro_buffer_ps 25

# Skew repair
# Window (ps) at SS on the placement estimate within which every leaf group
# must start, and the delay buffer with its delay in front of one gate.
set cts_skew_window 50
set cts_delay_buffer BUFx2_ASAP7_75t_SL
set cts_delay_buffer_ps 25
