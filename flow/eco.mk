# ECO on the routed top, timed on sign-off's parasitics
# Sign-off's extraction read the APB paths of the middle channel about 0.2 ns slower than
# the flow's, and slack in this session came within 25 ps of sign-off's, so the repair keeps
# 0.1 ns of setup in hand. Hold is only mended at ends below 0.05 ns, which are the memory
# inputs whose hold the flow's parasitics read a few tens of picoseconds easier.
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05
ECO_BUFFER_CELL = sg13g2_buf_4
ECO_BUFFER_ROUNDS = 3

# room cleared of decap and fill cells around each new or resized cell, and the fill
# cells that close it after routing
ECO_ROOM = 10
ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# the flow's corners and the sign-off corners whose parasitics they take
ECO_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
