# =============================================================================
# mle_top.tcl  Top settings by stage
# =============================================================================

# The routed lane's LEF and its timing view of each corner
setting ADDITIONAL_LEFS  [list $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(LANE_LEF)]
setting ADDITIONAL_LIBS  [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                               $::env(LANE_VIEW_DIR)/mle_lane_%CORNER%.lib]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The die follows the lane abstract: two lanes above and two below the
# spine, with the channel between west and east lanes on the 0.432 um grid
# that both the sites and the M5 tracks share.
setting SPINE_HEIGHT        51.3
setting CHANNEL_WIDTH       7.776
setting CORE_MARGIN         {0.432 0.540}
setting PLACE_SITE          asap7sc7p5t
setting MACRO_PLACE_HALO    {3.0 1.08}
setting TAP_CELL_NAME       TAPCELL_ASAP7_75t_R
setting TAPCELL_DISTANCE    25
setting TAP_ROW_MIN_WIDTH   14

# Spine SRAMs: ingest west of the burst banks, whose pins face each other
# across the burst-buffer logic, and the result stream east of the queue.
# Each zone leaves rows of at least TAP_ROW_MIN_WIDTH beside the halos.
setting INGEST_WIDTH        17.28
setting BANK_GAP            20.088
setting EGRESS_WIDTH        17.28

# Register block region at the spine's north edge, width and height in um
setting REGISTER_BLOCK      {u_reg_fabric.* u_fabric_reset_sync.*}
setting REGISTER_REGION     {24.192 10.8}

# Pins by side
setting IO_PLACER_H         {M4 M6}
setting IO_PLACER_V         {M5 M7}
setting PIN_GROUPS_WEST     {s_axis_* core_clk core_rst_n test_scan_en test_mbist_en test_scan_in*}
setting PIN_GROUPS_EAST     {m_axis_* test_scan_out* test_mbist_done test_mbist_fail}
setting PIN_GROUPS_NORTH    {ahb_* fabric_clk fabric_rst_n}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Spine grid as in the lane, then M7 straps over the whole die that land on
# the lanes' M6 pins, and an M8 and M9 mesh fed from bumps on a 50 um
# checkerboard. Cut pitches keep pdngen's via arrays within the V6 and V8
# spacing rules. With M7 at 0.544 um and M8 and M9 at 1.6 um on a 10 um
# pitch, the static drop at the lanes' pins was 3.1% against the top's share
# of 1.8%. M8 and M9 now take their widest strap (2 um) on a 6 um pitch, and
# M7, whose straps may be at most 0.64 um wide (M7.W.2), halves its pitch.
setting PDN_PIN_LAYER       M9
setting PDN_M5_STRAP        {0.12 0.072 5.4 0.300}
setting PDN_M6_STRAP        {0.288 0.096 5.4 0.513}
setting PDN_MACRO_M5_STRAP  {0.12 0.072 2.16 0.600}
setting PDN_M7_STRAP        {0.544 0.128 5.0 2.0}
setting PDN_M8_STRAP        {2.0 1.0 6.0 0.5}
setting PDN_M9_STRAP        {2.0 1.0 6.0 0.5}
setting PDN_CUT_PITCH       {M6 0.078 M8 0.114}
setting BUMP_PITCH          50.0
setting BUMP_SIZE           20.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

setting SCAN_ENABLE         test_scan_en

# Chains by clock: the first scan port and the number of chains. Chains 0
# to 31 belong to the lanes.
setting SCAN_CHAINS         {core_clk 32 6 fabric_clk 38 2}

# Each chain runs through one clock gate's flops at a time, with a lock-up
# latch where it passes to the next gate's, because the gates' branches of
# the tree are skewed against each other by more than a scan hop's hold.
setting SCAN_LOCKUP_LATCH   DLLx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

setting MIN_ROUTING_LAYER     M2
setting MIN_CLK_ROUTING_LAYER M4
setting MAX_ROUTING_LAYER     M7
setting LAYER_RC              {M8 8.4e-3 M9 8.9e-3}
setting PLACE_DENSITY         0.60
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
setting SPARE_PITCH           25
setting SPARE_CELLS           {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB2xp67_ASAP7_75t_R 1
                               NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
                               OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
setting SPARE_TIE_CELL        TIELOx1_ASAP7_75t_R/L
setting SPARE_WINDOW          {6.0 4}
setting SPARE_CHANNEL_WIDTH   12.0
setting SPARE_MIN_SHARE       0.03
setting SPARE_MAX_SPREAD      6.0
setting SPARE_DISTANCE_BOUND  25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The core_clk tree starts from a root buffer at the spine's centre, which is
# the die's centre. The lanes are sinks with the insertion delay of their
# timing views, so the tree reaches each lane's clock pin that much earlier
# than the spine's registers. The SRAMs join the register tree afterwards.
setting PIN_CLOCK             core_clk
setting CLOCK_ROOT            centre
setting CTS_WIRE_LAYER        M5
setting CTS_ROOT_BUFFER       BUFx12_ASAP7_75t_L
setting CTS_BUFFERS           {BUFx12_ASAP7_75t_L}
setting CTS_MAX_SKEW          30
setting CTS_SETUP_MARGIN      10
# Hold margin of the repairs ahead of the ECO, for the estimated wires
setting HOLD_MARGIN           8
setting CLOCK_GATE_MASTER     ICG*
# An ICGx1 took 200 ps to drive an SRAM's clock pin at SS, this size 20 ps.
# Each SRAM gate is fed two tree levels above the leaves.
setting SRAM_CLOCK_GATE_CELL  ICGx8DC_ASAP7_75t_L
setting SRAM_CLOCK_LEVELS     2
# Inputs whose registers are clocked a tree level early (see flow/cts.tcl)
setting PORT_REGISTER_MOVE    1
setting PORT_REGISTER_SKIP    {*_rst_n}
setting ROOT_GATE_NAME        {}
# Sign-off holds port registers within 50 ps (5% of the period) of the mean
setting PORT_REGISTER_ADVANCE 30
# On the routed top of release 1.3's trial, the ingest's beat registers sat
# 73 ps before the registers' mean (the midpoint of early and late arrival
# at SS), where the tree stage had put their late arrival 41 ps before its
# estimated mean: the routed wires take 32 ps off the estimate, and the
# target is raised by that (runs/spare_cells_1.3.rst).
setting PORT_CLOCK_ROUTE_OFFSET 32
# Tree levels that a port leaf may be fed from, its own and one above. Fed
# three levels up, the leaf's long branch read 45 ps faster in sign-off than
# in the flow, and the port registers missed sign-off's 50 ps port skew.
setting PORT_CLOCK_LEVELS     2
setting PORT_CLOCK_BUFFERS    {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                               BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
setting LANE_BALANCE_LIMIT    12
setting LANE_CLOCK_BUFFER     BUFx12_ASAP7_75t_L
setting SCAN_ENABLE_MAX_FANOUT 64

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals and clocks route to M7, and M8 and M9 carry only the supply mesh.
setting GRT_LAYER_ADJUSTMENT  0.25
setting ROUTE_SETUP_MARGIN    5
setting ANTENNA_DIODE_CELL    {}
setting FILL_CELLS            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                               FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
setting PHYSICAL_CELLS        {TAPCELL_* FILLER*}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The ECO times as sign-off does (runs/hold_repair.rst). Its setup margin
# keeps release 1.1's slack within 10 ps, as in the lane: without it, the new
# top came out at +39 ps at SS on the result ring's count (Power recovery of
# release 1.2, section 5).
setting ECO_SETUP_MARGIN      50
setting ECO_HOLD_MARGIN       3
# Hold ends into SRAM pins are brought to 6 ps, 1 ps over the top's hold
# floor of 5 ps at FF. At 3 ps, the result ring's head pointer into the
# result queue's SRAM was left at +4.5 ps, which sign-off read as +4.43 and
# flat timing as +4.37 (runs/power_recovery_1.2.rst, section 10).
setting ECO_SRAM_HOLD_MARGIN  6
# Flat timing counts the core_clk output budgets from a register at the mean
# arrival of the whole die, which lies in a lane and is clocked earlier than
# the top's own reference: m_axis_tvalid read +62.33 ps in the top's sign-off
# and +27.79 ps in flat timing at SS on the layouts of commit f4fe5c8. The
# ECO and threshold recovery time those ports 35 ps tighter.
setting OUTPUT_SETUP_OFFSET   {core_clk 35}
# Port registers farther than this from the mean clock arrival at SS get
# their leaf buffer sized again on the routed wires; sign-off's port skew
# limit is 50 ps.
setting PORT_SKEW_GUARD       40

# -----------------------------------------------------------------------------
# Threshold recovery
# -----------------------------------------------------------------------------

# Cells move to a higher threshold wherever the paths through them and through
# the cells that they drive keep this much setup slack at SS, 10 ps over the
# top's target, and the hold floor at FF. Cells on the paths into and out of
# the lanes keep theirs, since the top times those through the lanes' views.
setting LEAKAGE_SETUP_FLOOR   55
setting LEAKAGE_HOLD_FLOOR    6
setting LEAKAGE_KEEP_BLOCK_PATHS 1


# -----------------------------------------------------------------------------
# Metal ECO of release 1.4
# -----------------------------------------------------------------------------

# The change's taps: the result queue's data pins, the BIST select port, the
# data-phase index registers and the read data port
setting ECO_QUEUE             u_result_queue.u_ram
setting ECO_BIST_SELECT       test_mbist_en
setting ECO_INDEX_REGISTER    u_reg_fabric.data_index_q
setting ECO_READ_DATA         ahb_hrdata
setting ECO_HOLD_BUFFERS      3
