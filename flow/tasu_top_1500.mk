# ============================================================================
# tasu_top_1500.mk : top settings of the 1.50 GHz grade
# ============================================================================
# Read after flow/tasu_top.mk, whose settings stand unless changed here. The
# die, pins, block plan and power grid are those of release 1.0.

# The array clocks lead the slice's registers by 70 to 85 ps at SS and by at
# least 38 ps at FF (specification, section 14), which the slice's array
# budgets take.
export ARRAY_CLOCK_LEAD      := 70
export ARRAY_CLOCK_FAST_LEAD := 38
export ARRAY_CLOCK_LEAD_MAX  := 85

# The branches' delay cells are slow-threshold buffers, whose delay grows
# more from FF to SS than the slice tree's, so that the slow lead stays in
# its window while the fast lead holds. The head buffer's size then trims
# the slow lead.
export ARRAY_CLOCK_DELAYS    := BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R
export ARRAY_CLOCK_HEADS     := $(foreach size,2 3 4 4f 5 6f 8 10 12 16f,BUFx$(size)_ASAP7_75t_L BUFx$(size)_ASAP7_75t_R)

# Setup is repaired with 10 ps in hand, which the clock tree's skew and the
# routes took at 666 ps (the routed top otherwise missed by 5 ps and its
# routed repair added 1,157 hold buffers).
export SETUP_MARGIN := 10
