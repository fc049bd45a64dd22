# BLOCK SET-UP ON TOP OF THE KIT

# Layers
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

# Dont-use
# DFFHQx4 is the only flop with a Q output and has no scan twin, so every
# flop must come out as DFFHQN to be swapped for SDFH after synthesis.
export DONT_USE_CELLS          += DFFHQx4_ASAP7_75t_*

# Clock tree buffers
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold buffers
export HOLD_BUF_CELL           = BUFx2_ASAP7_75t_L

# Tie, tap and fill
export TIEHI_CELL_AND_PORT     = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT     = TIELOx1_ASAP7_75t_L L
export TAP_CELL_NAME           = TAPCELL_ASAP7_75t_L
export FILL_CELLS              = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                                 DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                                 DECAPx10_ASAP7_75t_L
