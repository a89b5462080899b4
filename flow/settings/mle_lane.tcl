# =============================================================================
# mle_lane.tcl  Lane partition settings by stage
# =============================================================================

setting ADDITIONAL_LEFS  [list $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                               $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
setting ADDITIONAL_LIBS  [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                               $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The routed lane must sit at 56%. Repair, the clock tree, hold buffers and
# routing repair add about 4.6% to the cell area with scan flops, so the core
# is sized for 4.5% of growth. The next narrower outline (4.0%) routed at 56.1%.
setting CORE_UTILIZATION    56
setting AREA_GROWTH         0.045
setting CORE_ASPECT_RATIO   0.6
setting CORE_MARGIN         {0.432 0.540}
setting DIE_AREA            {0 0 126.144 75.600}
setting PLACE_SITE          asap7sc7p5t
setting MACRO_PLACE_HALO    {3.0 1.08}
setting TAP_CELL_NAME       TAPCELL_ASAP7_75t_R
setting TAPCELL_DISTANCE    25
setting TAP_ROW_MIN_WIDTH   14

# Port edge: dispatch and table writes west of the clock, results east
setting IO_PLACER_H         M4
setting IO_PLACER_V         M5
setting PIN_EDGE            top
setting PIN_GROUPS_WEST     {disp_* tbl_*}
setting PIN_GROUPS_CENTRE   {core_rst_n cfg_* test_*}
setting PIN_GROUPS_EAST     {res_* stat_*}
setting PIN_CLOCK           core_clk

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

setting PDN_PIN_LAYER       M6
setting PDN_M5_STRAP        {0.12 0.072 5.4 0.300}
setting PDN_M6_STRAP        {0.288 0.096 5.4 0.513}
setting PDN_MACRO_M5_STRAP  {0.12 0.072 2.16 0.600}
setting PDN_CUT_PITCH       {}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

setting SCAN_ENABLE         test_scan_en
# Chains by clock: the first scan port and the number of chains
setting SCAN_CHAINS         {core_clk 0 8}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

setting MIN_ROUTING_LAYER     M2
setting MIN_CLK_ROUTING_LAYER M4
setting MAX_ROUTING_LAYER     M6
setting LAYER_RC              {}
setting PLACE_DENSITY         0.62
setting GPL_TIMING_DRIVEN     1
setting PLACE_SETUP_MARGIN    20
setting PLACE_REPAIR_PASSES   10
setting POST_GLOBAL_PLACE_TCL [file dirname [info script]]/../scan_stitch.tcl
setting PORT_BUFFER_CELL      BUFx2_ASAP7_75t_R
setting TIE_CELL_PINS         {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H}
setting DONT_USE_CELLS        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# Repairs ahead of the ECO take no SLVT cell. Sized on estimated wires, they
# resize all cells together and took SLVT on paths that end with 100 ps and
# more to spare (runs/power_recovery_1.2.rst).
setting REPAIR_DONT_USE       {*_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# One cluster of this mix on each usable grid point, about 1% of the cells
setting SPARE_PITCH           20
setting SPARE_CELLS           {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB2xp67_ASAP7_75t_R 1
                               NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
                               OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
setting SPARE_TIE_CELL        TIELOx1_ASAP7_75t_R/L
setting SPARE_WINDOW          {6.0 4}
setting SPARE_CHANNEL_WIDTH   12.0
setting SPARE_MIN_SHARE       0.03
setting SPARE_MAX_SPREAD      6.0
setting SPARE_DISTANCE_BOUND  20

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree starts at the root clock gate, which moves to the clock pin.
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean clock wire, which has nearly three times M5's resistance.
setting CLOCK_ROOT            gate
setting CTS_WIRE_LAYER        M5
setting CTS_ROOT_BUFFER       BUFx12_ASAP7_75t_L
setting CTS_BUFFERS           {BUFx12_ASAP7_75t_L}
setting CTS_MAX_SKEW          30
setting CTS_SETUP_MARGIN      10
# Hold margin of the repairs ahead of the ECO, for the estimated wires
setting HOLD_MARGIN           10
setting CLOCK_GATE_MASTER     ICG*
# An ICGx1 took 200 ps to drive an SRAM's clock pin at SS, this size 20 ps.
# Each SRAM gate is fed one tree level above the leaves.
setting SRAM_CLOCK_GATE_CELL  ICGx8DC_ASAP7_75t_L
setting SRAM_CLOCK_LEVELS     1
# The port registers stay where the tree puts them, at the mean arrival: fed
# from the root gate instead, they overloaded it (runs/power_recovery_1.2.rst)
setting PORT_REGISTER_MOVE    0
setting PORT_REGISTER_SKIP    {*_rst_n}
setting ROOT_GATE_NAME        u_clock_gate.u_icg
setting PORT_REGISTER_ADVANCE 30
setting PORT_CLOCK_BUFFERS    {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                               BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
setting SCAN_ENABLE_MAX_FANOUT 64

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

setting GRT_LAYER_ADJUSTMENT  0.25
setting ROUTE_SETUP_MARGIN    5
setting ANTENNA_DIODE_CELL    {}
# Fillers of every threshold, so that each gap takes its neighbours' implant
setting FILL_CELLS            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                               FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
setting PHYSICAL_CELLS        {TAPCELL_* FILLER*}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The ECO times as sign-off does, so its hold margin only has to cover the
# lane's hold paths timed flat at the top (runs/hold_repair.rst). Its setup
# margin keeps release 1.1's slack within 10 ps, since a new layout of the
# photon pipe's adder chains came out 20 ps short of it.
setting ECO_SETUP_MARGIN      50
setting ECO_HOLD_MARGIN       5

# -----------------------------------------------------------------------------
# Threshold recovery
# -----------------------------------------------------------------------------

# Cells move to a higher threshold wherever the paths through them and through
# the cells that they drive keep this much setup slack at SS, and the hold
# floor at FF. Timed flat at the top, paths inside a lane read up to 17 ps
# worse than in the lane alone, from the top's clock tree, so the floor lies
# 5 ps above the ECO's margin.
setting LEAKAGE_SETUP_FLOOR   55
setting LEAKAGE_HOLD_FLOOR    6

