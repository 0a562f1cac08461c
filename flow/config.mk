# design
export TOP = elr
export LANES = 2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256

# libraries: low Vt first, super-low Vt for critical paths, the port driver, the SRAMs last
LIB_GROUPS = INVBUF_%_nldm_220122.lib.gz SIMPLE_%_nldm_211120.lib.gz AO_%_nldm_211120.lib.gz \
             OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)))) \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
              $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export LIBS_SLOW = $(call corner_libs,SS)
export LIBS_FAST = $(call corner_libs,FF)
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
export SYNTH_EFFORT = high
export DONT_USE = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*

# floorplan: the frozen outline, derived in the plan
export DIE_AREA = 0 0 289.926 209.250
export CORE_AREA = 3.024 3.240 286.902 206.010
export FABRIC_BAND = 16
export MACRO_HALO = 2
export PIN_CHANNEL = 18.4
export OUTPUT_STRIP = 20
export MIN_ROW_WIDTH = 14
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# pins, placed by flow/pin_placement.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# scan
export SCAN_CHAINS = 16
export SCAN_CTRL_CHAINS = 3

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# tracks the global router keeps free on each layer for what detailed routing needs beyond its plan:
# M2 and M3 carry the access to every cell pin under the rows and most of the router's repairs (0.20),
# M4 and M5 the SRAM pins and the ports (0.15), M6 and M7 long wires with few pins (0.10); heavier
# deratings left overflow against the derated capacity at global routing (run record route-11)
export ROUTING_LAYER_ADJUSTMENT = M2 0.20 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10
# After the tree, one M4 edge in the upsampling window stayed one track over the derating with
# free tracks left; the router alone takes M4 at 0.12 (run record route-13), and at 0.10 since the
# tree is built on the extraction's estimates (run record clock-2).
export GLOBAL_ROUTE_ADJUSTMENT = M4 0.10

# clock nets above the leaves run on M6 and M7, whose resistance is the lowest; the tree then needs
# 2,789 buffers in place of 3,241 and arrives 37 ps earlier (run record clock-2)
export CLOCK_TRUNK_LAYERS = M6-M7

# placement
export PLACE_DENSITY = 0.70
# the first placement starts each unit where release 1.1 placed it (run record route-13); from a
# quarter of each unit's spread the mended RTL's interpolation path split in two, and from 0.15 and
# 0.10 global routing stayed over at the base cache SRAMs' edges (run record route-14)
export PLACE_SEEDS = flow/place_seeds.tcl
export PLACE_SEED_SPREAD = 0.20

# spare cells for metal-only changes, a group in each region of the grid (columns and rows) whose
# rows are at least SPARE_ROOM times as long as the group's cells. The kit has no 2:1 mux, so an AO22
# with a spare inverter serves.
export SPARE_GRID = 11 8
export SPARE_ROOM = 10
export SPARE_CELLS = INVx2_ASAP7_75t_L 4 NAND2xp5_ASAP7_75t_L 6 NOR2xp33_ASAP7_75t_L 6 AOI22xp5_ASAP7_75t_L 2 \
                     OAI22xp5_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 3
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 1.5 1.08

# clock trees; the SRAM clock gate's delay is a first guess that the trials of other taps correct
export CTS_MAX_SKEW = 25
export CLOCK_BALANCE_MARGIN = 10
export CLOCK_ROOT_BUFFER = BUFx10_ASAP7_75t_SL
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export SRAM_GATE_DELAY = 25
export SRAM_CLOCK_TOLERANCE = 8
export SRAM_TAP_TRIALS = 8

# after routing: the window round the clk_core flops' mean that clock path sizing brings them into (late arrivals
# at the slow corner, derated, ps), the most steps a round, how many cells from a flop it sizes, and
# the most rounds of clock sizing and routing
export CLOCK_SKEW_AIM = 26
export CLOCK_SKEW_STEPS = 300
export CLOCK_SKEW_DEPTH = 8
export CLOCK_SKEW_ROUNDS = 7
# a clock round must leave at most this share of the excess it started from for another to follow
export CLOCK_SKEW_GAIN = 0.5
# the excess in ps below which no round starts, as routing again moves the flops by as much
export CLOCK_SKEW_SETTLED = 20
# the least mean miss of a clock gate's flops, after sizing, for which the gate moves to another tap
export CLOCK_GATE_MOVE = 6
# the most that an SRAM clock may miss its lead by before the ECO moves its gate; the plan allows 15
export SRAM_ECO_TOLERANCE = 12

# repair after the tree and at global routing, on estimated wires
export SETUP_MARGIN = 5
# global routing's estimates now foretell the fitted extraction, so its repair keeps the margin that
# the ECO aims for; at 5 ps the tree built on those estimates reached the ECO at +6.7 ps, where the
# platform's estimates had left +16.8 ps (run record clock-2)
export ROUTE_SETUP_MARGIN = 12
# on the extraction fitted to the sign-off's, the sign-off reads at most 6.3 ps less setup slack at SS
# on local logic and 5.7 ps less on the fabric read port (endpoints under 50 ps, run record corr-2);
# the ECO repairs to the sign-off's 5 ps, the larger shortfall and 0.7 ps for another layout
export ECO_SETUP_MARGIN = 12
export HOLD_MARGIN = 5
export PORT_BUFFER = BUFx3_ASAP7_75t_SL

# extraction: the platform's rules with the capacitance of each layer scaled, and the resistance of each
# via layer in ohms a cut, to the sign-off's extraction of route-12 (run record corr-2)
export RC_RULES = $(BUILD)/rcx_calibrated.rules
export RC_CAPACITANCE_FACTORS = M2 0.805 M3 0.920 M4 0.929 M5 0.926 M6 0.964 M7 1.039
export RC_VIA_RESISTANCE = V1 17.70 V2 17.95 V3 17.85 V4 12.40 V5 12.30 V6 8.75

# finishing
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
