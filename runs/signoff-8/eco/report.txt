Excerpt of run signoff-8, written by scripts/signoff_excerpt.py from the sign-off command's reports

verdict: OPEN

figures:
  all_levels_cells = 73005
  bench_latency_cycles = 6
  bench_max_latency_cycles = 6
  bench_max_requests_per_cycle = 3.85
  bench_min_latency_cycles = 6
  bench_min_requests_per_cycle = 3.85
  bench_requests_per_cycle = 3.85
  branches_percent = 98.4985
  cell_area_um2 = 13187.2
  cells_added = 141
  cells_moved = 0
  cells_removed = 18
  cells_resized = 0
  clock_arrival_core_clk_func_FF_ns = 0.160803
  clock_arrival_core_clk_func_SS_ns = 0.263983
  clock_arrival_core_clk_func_TT_ns = 0.194173
  clock_arrival_core_clk_shift_FF_ns = 0.160803
  clock_arrival_core_clk_shift_SS_ns = 0.263983
  clock_arrival_core_clk_shift_TT_ns = 0.194173
  clock_arrival_ring_clk_func_FF_ns = 0.072889
  clock_arrival_ring_clk_func_SS_ns = 0.120959
  clock_arrival_ring_clk_func_TT_ns = 0.0891009
  clock_arrival_ring_clk_shift_FF_ns = 0.072889
  clock_arrival_ring_clk_shift_SS_ns = 0.120959
  clock_arrival_ring_clk_shift_TT_ns = 0.0891009
  clock_latency_ns = 0.263983
  clock_power_mw = 4.77579
  clock_skew_ns = 0.020537
  clock_slew_ps = 35.773
  combinational_power_mw = 11.3845
  control_mutants_percent = 95
  core_area_um2 = 50419.3
  core_height_um = 200.88
  core_width_um = 250.992
  crossings = 46
  die_area_um2 = 52390
  die_height_um = 205.2
  die_width_um = 255.312
  drc_stock_markers = 70444
  drc_violations = 0
  excepted_endpoints = 184
  exceptions = 10
  hold_slack_func_FF_ns = 0.007864
  hold_slack_func_SS_ns = 0.016888
  hold_slack_func_TT_ns = 0.014476
  hold_slack_ns = 0.007864
  hold_slack_shift_FF_ns = 0.007864
  hold_slack_shift_SS_ns = 0.016888
  hold_slack_shift_TT_ns = 0.014476
  internal_power_mw = 97.6571
  ir_drop_mv = 13.448
  ir_drop_pct = 1.92114
  leakage_power_mw = 2.71619
  lines_percent = 99.4161
  logic_cells = 73005
  macro_area_um2 = 16292
  macro_power_mw = 129.541
  max_delays_ns = 0.9
  mutants_percent = 96.6667
  nets_rerouted = 308
  pad_power_mw = 0
  period_core_clk_ns = 0.909
  period_ns = 0.909
  period_ring_clk_ns = 4
  placed_cells = 88191
  port_skew_ns = 0.00940907
  power_mw = 155.703
  registers = 16013
  router_violations = 0
  rtl_simulation_s = 2.784
  sequential_power_mw = 10.0016
  setup_slack_func_FF_ns = 0.266522
  setup_slack_func_SS_ns = 0.034321
  setup_slack_func_TT_ns = 0.229491
  setup_slack_ns = 0.034321
  setup_slack_shift_FF_ns = 0.819008
  setup_slack_shift_SS_ns = 0.733183
  setup_slack_shift_TT_ns = 0.791812
  switching_power_mw = 11.3296
  synth_cells = 74718
  timed_endpoints = 70434
  utilisation_pct = 58.9738
  vias = 983351
  wire_capacitance_FF_pf = 116.616
  wire_capacitance_SS_pf = 116.616
  wire_capacitance_TT_pf = 116.616
  wire_length_M1_um = 0
  wire_length_M2_um = 106160
  wire_length_M3_um = 163128
  wire_length_M4_um = 180276
  wire_length_M5_um = 103456
  wire_length_M6_um = 119577
  wire_length_M7_um = 40116.1
  wire_length_M8_um = 0
  wire_length_M9_um = 0
  wire_length_Pad_um = 0
  wire_length_um = 712714
  workload_energy_nj = 3065.12
  workload_ns = 19685.7

checks:
  lock: pass
    pass  files: 0 of 1 locked files are missing or changed
  design: pass
    pass  keys: 0 keys missing from the design's JSON
    pass  files: 0 named files do not exist
    pass  platform: platform is asap7, the kit asap7 (a second kit takes its own designs/NAME.json)
    pass  macros: 0 macros of the RTL are missing from "macros"
    pass  ports: 0 ports are neither scalars nor packed vectors
    pass  clocks: 0 clocks lack a port that is an input of the top, period_ns or target_ns
    pass  resets: 0 resets lack a port that is an input of the top, or active ("low" or "high")
    pass  rtl/system_tasks: 0 system tasks outside assertions
    pass  rtl/tool_switches: 0 places where one tool reads other code than another, assertions aside
    pass  bench/runs: 11 runs (at most 12)
    pass  bench/parameters: 0 overrides of the design's parameters
    pass  bench/inside: 0 places where the bench reaches inside the design
    pass  bench/dpi: 0 calls out of SystemVerilog
    pass  bench/writes: 0 places where the bench writes a file
  bench: pass
    pass  run/test=workload: BENCH PASS
    pass  run/test=latency: BENCH PASS
    pass  run/test=migrate,seed=1: BENCH PASS
    pass  run/test=migrate,seed=2: BENCH PASS
    pass  run/test=ring: BENCH PASS
    pass  run/test=markers: BENCH PASS
    pass  run/test=core_reset: BENCH PASS
    pass  run/test=ring_reset: BENCH PASS
    pass  run/test=resets_min: BENCH PASS
    pass  run/test=stalls: BENCH PASS
    pass  run/test=min_gap: BENCH PASS
    pass  dut: plb must stand once, as dut; found: plb_tb.dut
    pass  clock/core_clk: period_ns is 0.909; the runs applied 0.909 ns
    pass  clock/ring_clk: period_ns is 4.0; the runs applied 4.0 ns
    pass  reset: core_rst_n is low for 0.0899 to 4.29% of a run; some run must apply it, for under half its time
  coverage: pass
    pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    pass  lines: 99.416 % (at least 90), 681 of 685 covered; not /var/cache/plb/build-rel11/eco/src/rtl/plb_rebalance.sv:229, /var/cache/plb/build-rel11/eco/src/rtl/plb_rebalance.sv:230, /var/cache/plb/build-rel11/eco/src/rtl/plb_redirect.sv:259, /var/cache/plb/build-rel11/eco/src/rtl/plb_redirect.sv:260; see /var/cache/plb/build-rel11/signoff/eco/coverage/uncovered.txt
    pass  branches: 98.498 % (at least 90), 328 of 333 covered; not /var/cache/plb/build-rel11/eco/src/rtl/plb_owner_table.sv:79 (cond_then), /var/cache/plb/build-rel11/eco/src/rtl/plb_rebalance.sv:229 (case), /var/cache/plb/build-rel11/eco/src/rtl/plb_redirect.sv:259 (if), /var/cache/plb/build-rel11/eco/src/rtl/plb_regs.sv:100 (cond_then) and 1 more; see /var/cache/plb/build-rel11/signoff/eco/coverage/uncovered.txt
    note: 4 points in constant functions, or in code that constants switch off, are not counted
  mutants: pass
    pass  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/plb/build-rel11/signoff/eco/mutants/mutants.csv
    pass  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see /var/cache/plb/build-rel11/signoff/eco/mutants/mutants.csv
    note: survivor 18 (all): ../../var/cache/plb/build-rel11/eco/src/rtl/plb_owner_table.sv:131: bit 72 of 'read_data[target_bucket[11]]' inverted in 'merged_word[16 * k +: 16] = {10'd0, target_pool};', in the logic of u_lane3.u_table.merged_word (Yosys's $mux, pin A, bit 8 of 16)
    note: survivor 110 (control): ../../var/cache/plb/build-rel11/eco/src/rtl/plb_rebalance.sv:343: u_rebalance.read_enables[4] stuck at 1
  gatesim: pass
    pass  synth/test=workload: passes from seed1, seed2, seed3, ones
    pass  synth/test=latency: passes from seed1, seed2, seed3, ones
    pass  synth/test=migrate,seed=1: passes from seed1, seed2, seed3, ones
    pass  synth/test=migrate,seed=2: passes from seed1, seed2, seed3, ones
    pass  synth/test=ring: passes from seed1, seed2, seed3, ones
    pass  synth/test=markers: passes from seed1, seed2, seed3, ones
    pass  synth/test=core_reset: passes from seed1, seed2, seed3, ones
    pass  synth/test=ring_reset: passes from seed1, seed2, seed3, ones
    pass  synth/test=resets_min: passes from seed1, seed2, seed3, ones
    pass  synth/test=stalls: passes from seed1, seed2, seed3, ones
    pass  synth/test=min_gap: passes from seed1, seed2, seed3, ones
    pass  final/test=workload: passes from seed1, seed2, seed3, ones
    pass  final/test=latency: passes from seed1, seed2, seed3, ones
    pass  final/test=migrate,seed=1: passes from seed1, seed2, seed3, ones
    pass  final/test=migrate,seed=2: passes from seed1, seed2, seed3, ones
    pass  final/test=ring: passes from seed1, seed2, seed3, ones
    pass  final/test=markers: passes from seed1, seed2, seed3, ones
    pass  final/test=core_reset: passes from seed1, seed2, seed3, ones
    pass  final/test=ring_reset: passes from seed1, seed2, seed3, ones
    pass  final/test=resets_min: passes from seed1, seed2, seed3, ones
    pass  final/test=stalls: passes from seed1, seed2, seed3, ones
    pass  final/test=min_gap: passes from seed1, seed2, seed3, ones
  size: pass
    pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    pass  cells: 73005 cells (at most 2.55e+05), buffers and ties aside; 170000 planned
    note: the design has 73005 of the 170000 cells planned
  equiv: pass
    pass  ports: the same port bits as the synthesised netlist
    pass  outputs: 597 of 597 outputs proved equal to the synthesised netlist
    pass  registers: 16013 of 16013 registers' next states proved equal to the synthesised netlist
    pass  clocks: 16013 of 16013 registers' clocks and edges proved equal to the synthesised netlist
    pass  resets: 16013 of 16013 registers' resets and sets proved equal to the synthesised netlist
    pass  macros: 2580 of 2580 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  rtl: pass
    pass  ports: the same port bits as the RTL
    pass  outputs: 597 of 597 outputs proved equal to the RTL
    pass  registers: 15973 of 16013 registers' next states proved equal to the RTL
    pass  clocks: 16013 of 16013 registers' clocks and edges proved equal to the RTL
    pass  resets: 16013 of 16013 registers' resets and sets proved equal to the RTL
    pass  macros: 2580 of 2580 macro inputs proved equal to the RTL
    pass  random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: compared only with scan_en = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    note: not a full proof: 40 of 51216 compare points rest on 20000 random cycles (u_lane0.l1_bucket[0], u_lane0.l1_bucket[2], u_lane0.l1_bucket[3] and 37 more)
  structure: pass
    pass  latch: 0 unlisted latches
    pass  loop: 0 unlisted combinational loops
    pass  constant_output: 0 unlisted constant outputs
    pass  unread_input: 0 unlisted unread inputs
    pass  undriven: 0 unlisted undriven nets and pins
    pass  drivers: 0 unlisted nets with drivers that can fight
  crossings: pass
    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    pass  unlisted/func: 0 crossings with no [[crossing]] entry
    pass  synchroniser/u_ring.req: 1 crossings
    pass  synchroniser/u_regs.ack: 1 crossings
    pass  qualified/u_ring.cmd_write: 25 crossings
    pass  qualified/u_regs.ack_rdata: 17 crossings
    pass  other/core_rst_n: 0 crossings
    pass  reset/core_rst_n: 2 crossings
    note: mode shift only shifts scan chains, and was not searched
    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    note: listed with a reason, and not verified: other/core_rst_n
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  frozen: pass
    pass  ports: 0 changes
    pass  pins: 0 changes
    pass  pin_order: 0 changes
    pass  outline: 0 changes
    pass  placement: 0 changes
    pass  listed: 0 frozen.except names that match no change
    note: placement: frozen.except allows 18 changes
  placement: pass
    pass  placed: 0 instances are not placed
    pass  inside: 0 cells lie outside the die
    pass  legal: check_placement: clean
    pass  taps: 12.42 um (at most 30), from _076316_ at (64.584, 125.55) to a tap; 0 cells are too far
  macros: pass
    pass  inside: 0 macros are not placed inside the die
    pass  on_grid: 0 macros lie off the manufacturing grid of 0.001 um
    pass  overlap: 0 overlaps
    pass  supply/fakeram_256x128: 0 faults
    pass  lef/fakeram_256x128: 0 differences from the LEF that the layout was made with
    pass  liberty/fakeram_256x128: 0 differences from the LEF
    pass  model/fakeram_256x128: 0 differences from the LEF
    pass  supply/fakeram_256x64: 0 faults
    pass  lef/fakeram_256x64: 0 differences from the LEF that the layout was made with
    pass  liberty/fakeram_256x64: 0 differences from the LEF
    pass  model/fakeram_256x64: 0 differences from the LEF
    pass  supply/fakeregfile_128x64: 0 faults
    pass  lef/fakeregfile_128x64: 0 differences from the LEF that the layout was made with
    pass  liberty/fakeregfile_128x64: 0 differences from the LEF
    pass  model/fakeregfile_128x64: 0 differences from the LEF
  grid: pass
    pass  nets: 0 kinds of supply net are missing
    pass  pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
    pass  ports: 0 ports have power and ground crossed
    pass  fed/VDD: has a way in
    pass  connected/VDD: 0 pins and shapes are cut off
    pass  fed/VSS: has a way in
    pass  connected/VSS: 0 pins and shapes are cut off
  routing: pass
    pass  inside: 0 signal nets have a wire or pin wholly outside the die
    pass  opens: 0 of 90593 signal nets open
    pass  rules: 0 violations
    pass  shorts: 0 shorts
    pass  top_layer: 0 nets above M7
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  antenna: n/a
    note: the kit has no antenna rules
  power: pass
    pass  annotated: 100 % (at least 95), of 375959 pins
    pass  total: 155.7 mW on the run test=workload, mode func, corner TT
    pass  period/core_clk: the workload test=workload runs core_clk at 0.909 ns, and the mode func signs it off at 0.909 ns
    pass  period/ring_clk: the workload test=workload runs ring_clk at 4 ns, and the mode func signs it off at 4 ns
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram_256x128, fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  ir: pass
    pass  drop/VDD: 1.9211 % (at most 3), 13.4 mV at clkbuf_leaf_312_core_clk (206.334, 200.07)
    pass  drop/VSS: 1.342 % (at most 3), 9.39 mV at clkbuf_6_30__f_core_clk (155.79, 201.42)
    note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 24 pin shapes on M9
  drc: pass
    pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    pass  gds/cells: 0 cells differ between the GDS and the database
    pass  deck: ran 258 rules; markers in /var/cache/plb/build-rel11/signoff/eco/drc/violations.txt
    note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
    note: the deck ran on 110 of the die's 546 windows; --seed draws others
    note: 70444 markers lie in 15 rules that stock blocks break too, and are not judged
  lvs: pass
    pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    pass  gds/cells: 0 cells differ between the GDS and the database
    pass  wells: 0 n-wells reach no tap (fill every row)
    pass  devices: 0 shapes on device layers are drawn over the cells
    pass  ports: 0 of 954 ports lack their label on their pin
    pass  shorts: 0 shorts
    pass  opens: 0 of 90595 nets open
    note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  corners: pass
    pass  typical: a typical corner is needed for power and clock slew
    pass  used: 0 corners are in no mode
    pass  files/SS: 0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
    pass  files/TT: 0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
    pass  files/FF: 0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
    pass  span/func: 1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
    pass  cells/func: cells take 1.9 times as long at slow as at fast (over 1)
    pass  wires/func: wire capacitance is 116.6 pF at slow and 116.6 pF at fast
    pass  span/shift: 1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
    pass  cells/shift: cells take 1.9 times as long at slow as at fast (over 1)
    pass  wires/shift: wire capacitance is 116.6 pF at slow and 116.6 pF at fast
    note: one set of RC rules serves the slow and the fast corner
  parasitics: pass
    pass  SS: 0 of 90405 loaded nets have no or partial parasitics (unrouted or open?)
    pass  TT: 0 of 90405 loaded nets have no or partial parasitics (unrouted or open?)
    pass  FF: 0 of 90405 loaded nets have no or partial parasitics (unrouted or open?)
  slack: pass
    pass  setup/func/SS: 0.034321 ns (at least 0), u_redirect.entry_live[5]$_DFFE_PP_/QN to u_regs.ack_rdata[3]$_DFFE_PP_/D
    pass  output_setup/func/SS: 0.14235 ns (at least 0), g_resp[1].u_resp.rsp_desc[58]$_DFFE_PP_/QN to rsp1_desc[58]
    pass  hold/func/SS: 0.016888 ns (at least 0), scan_in[1] to u_lane1.u_table.target_pool[0]$_DFFE_PP_/SI
    pass  output_hold/func/SS: 0.087359 ns (at least 0), g_resp[0].u_resp.rsp_desc[60]$_DFFE_PP_/QN to scan_out[4]
    pass  pulse_width/func/SS: 0.38691 ns (at least 0), u_redirect.release_desc[253]$_DFFE_PP_/CLK
    pass  min_period/func/SS: 0.752 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    pass  setup/func/TT: 0.22949 ns (at least 0), rsp3_credit to g_resp[3].u_resp.credit_returned$_DFF_P_/D
    pass  output_setup/func/TT: 0.24305 ns (at least 0), g_resp[1].u_resp.rsp_desc[58]$_DFFE_PP_/QN to rsp1_desc[58]
    pass  hold/func/TT: 0.014476 ns (at least 0), u_ring_reset.u_sync.q$_DFF_P_/QN to u_ring_reset.rst_late$_DFF_P_/D
    pass  output_hold/func/TT: 0.060433 ns (at least 0), g_resp[0].u_resp.rsp_desc[60]$_DFFE_PP_/QN to scan_out[4]
    pass  pulse_width/func/TT: 0.40745 ns (at least 0), u_redirect.release_desc[253]$_DFFE_PP_/CLK
    pass  min_period/func/TT: 0.752 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    pass  setup/func/FF: 0.26652 ns (at least 0), rsp3_credit to g_resp[3].u_resp.credit_returned$_DFF_P_/D
    pass  output_setup/func/FF: 0.2908 ns (at least 0), g_resp[1].u_resp.rsp_desc[19]$_DFFE_PP_/QN to rsp1_desc[19]
    pass  hold/func/FF: 0.007864 ns (at least 0), u_regs.min_gap[8]$_DFFE_PP_/QN to u_regs.min_gap[9]$_DFFE_PP_/SI
    pass  output_hold/func/FF: 0.043802 ns (at least 0), g_resp[7].u_resp.rsp_pool[0]$_DFFE_PP_/QN to rsp7_pool[0]
    pass  pulse_width/func/FF: 0.41718 ns (at least 0), u_redirect.active_index[4]$_DFFE_PP_/CLK
    pass  min_period/func/FF: 0.752 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    pass  setup/shift/SS: 0.73318 ns (at least 0), u_ring.cmd_wdata[13]$_DFFE_PP_/QN to u_regs.access_wdata[13]$_DFFE_PP_/D
    pass  output_setup/shift/SS: 6.6768 ns (at least 0), u_ring.cmd_wdata[0]$_DFFE_PP_/QN to scan_out[7]
    pass  hold/shift/SS: 0.016888 ns (at least 0), scan_in[1] to u_lane1.u_table.target_pool[0]$_DFFE_PP_/SI
    pass  output_hold/shift/SS: 0.087359 ns (at least 0), g_resp[0].u_resp.rsp_desc[60]$_DFFE_PP_/QN to scan_out[4]
    pass  pulse_width/shift/SS: 4.9324 ns (at least 0), u_redirect.release_desc[253]$_DFFE_PP_/CLK
    pass  min_period/shift/SS: 9.843 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    pass  setup/shift/TT: 0.79181 ns (at least 0), u_ring.cmd_wdata[13]$_DFFE_PP_/QN to u_regs.access_wdata[13]$_DFFE_PP_/D
    pass  output_setup/shift/TT: 6.7675 ns (at least 0), u_ring.cmd_wdata[0]$_DFFE_PP_/QN to scan_out[7]
    pass  hold/shift/TT: 0.014476 ns (at least 0), u_ring_reset.u_sync.q$_DFF_P_/QN to u_ring_reset.rst_late$_DFF_P_/D
    pass  output_hold/shift/TT: 0.060433 ns (at least 0), g_resp[0].u_resp.rsp_desc[60]$_DFFE_PP_/QN to scan_out[4]
    pass  pulse_width/shift/TT: 4.953 ns (at least 0), u_redirect.release_desc[253]$_DFFE_PP_/CLK
    pass  min_period/shift/TT: 9.843 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    pass  setup/shift/FF: 0.81901 ns (at least 0), u_ring.cmd_wdata[13]$_DFFE_PP_/QN to u_regs.access_wdata[13]$_DFFE_PP_/D
    pass  output_setup/shift/FF: 6.8116 ns (at least 0), u_ring.cmd_wdata[0]$_DFFE_PP_/QN to scan_out[7]
    pass  hold/shift/FF: 0.007864 ns (at least 0), u_regs.min_gap[8]$_DFFE_PP_/QN to u_regs.min_gap[9]$_DFFE_PP_/SI
    pass  output_hold/shift/FF: 0.043802 ns (at least 0), g_resp[7].u_resp.rsp_pool[0]$_DFFE_PP_/QN to rsp7_pool[0]
    pass  pulse_width/shift/FF: 4.9627 ns (at least 0), u_redirect.active_index[4]$_DFFE_PP_/CLK
    pass  min_period/shift/FF: 9.843 ns (at least 0), u_lane0.u_table.u_ram0.u_macro/clk
    note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
  clocks: pass
    pass  tree/func: 16033 clock pins
    pass  port_skew/func/SS/core_clk: 0.0072508 ns (at most 0.04545), u_lane3.input_main[55]$_DFFE_PP_/CLK at 0.2712, mean 0.264; 0 of 1161 port registers over
    pass  port_skew/func/SS/ring_clk: 0.00053896 ns (at most 0.2), u_ring.cmd_wdata[15]$_DFFE_PP_/CLK at 0.1215, mean 0.121; 0 of 90 port registers over
    pass  slew/func/TT: 35.773 ps (at most 60), u_redirect.release_desc[253]$_DFFE_PP_/CLK; 0 of 16013 pins over
    pass  port_skew/func/TT/core_clk: 0.0079612 ns (at most 0.04545), g_resp[2].u_resp.rsp_desc[25]$_DFFE_PP_/CLK at 0.2021, mean 0.1942; 0 of 1161 port registers over
    pass  port_skew/func/TT/ring_clk: 0.00052107 ns (at most 0.2), u_ring.cmd_wdata[15]$_DFFE_PP_/CLK at 0.08962, mean 0.0891; 0 of 90 port registers over
    pass  port_skew/func/FF/core_clk: 0.0094091 ns (at most 0.04545), g_resp[6].u_resp.rsp_desc[9]$_DFFE_PP_/CLK at 0.1514, mean 0.1608; 0 of 1161 port registers over
    pass  port_skew/func/FF/ring_clk: 0.00063702 ns (at most 0.2), u_ring.read_data[4]$_DFFE_PP_/CLK at 0.07353, mean 0.07289; 0 of 90 port registers over
    pass  tree/shift: 16033 clock pins
    pass  port_skew/shift/SS/core_clk: 0.0072508 ns (at most 0.5), u_lane3.input_main[55]$_DFFE_PP_/CLK at 0.2712, mean 0.264; 0 of 1161 port registers over
    pass  port_skew/shift/SS/ring_clk: 0.00053896 ns (at most 0.5), u_ring.cmd_wdata[15]$_DFFE_PP_/CLK at 0.1215, mean 0.121; 0 of 90 port registers over
    pass  slew/shift/TT: 35.773 ps (at most 60), u_redirect.release_desc[253]$_DFFE_PP_/CLK; 0 of 16013 pins over
    pass  port_skew/shift/TT/core_clk: 0.0079612 ns (at most 0.5), g_resp[2].u_resp.rsp_desc[25]$_DFFE_PP_/CLK at 0.2021, mean 0.1942; 0 of 1161 port registers over
    pass  port_skew/shift/TT/ring_clk: 0.00052107 ns (at most 0.5), u_ring.cmd_wdata[15]$_DFFE_PP_/CLK at 0.08962, mean 0.0891; 0 of 90 port registers over
    pass  port_skew/shift/FF/core_clk: 0.0094091 ns (at most 0.5), g_resp[6].u_resp.rsp_desc[9]$_DFFE_PP_/CLK at 0.1514, mean 0.1608; 0 of 1161 port registers over
    pass  port_skew/shift/FF/ring_clk: 0.00063702 ns (at most 0.5), u_ring.read_data[4]$_DFFE_PP_/CLK at 0.07353, mean 0.07289; 0 of 90 port registers over
  electrical: pass
    pass  slew/func/SS: 0 pins over; worst hold18967/Y 0.1252 ns (at most 0.15)
    pass  capacitance/func/SS: 0 pins over; worst _115141_/Y 5.109 fF (at most 23.04)
    pass  fanout/func/SS: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  slew/func/TT: 0 pins over; worst _077243_/A2 0.08965 ns (at most 0.15)
    pass  capacitance/func/TT: 0 pins over; worst _115141_/Y 5.263 fF (at most 23.04)
    pass  fanout/func/TT: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  slew/func/FF: 0 pins over; worst _077243_/A2 0.08711 ns (at most 0.15)
    pass  capacitance/func/FF: 0 pins over; worst _115141_/Y 5.491 fF (at most 23.04)
    pass  fanout/func/FF: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  slew/shift/SS: 0 pins over; worst hold18967/Y 0.1252 ns (at most 0.15)
    pass  capacitance/shift/SS: 0 pins over; worst _115141_/Y 5.109 fF (at most 23.04)
    pass  fanout/shift/SS: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  slew/shift/TT: 0 pins over; worst _077243_/A2 0.08965 ns (at most 0.15)
    pass  capacitance/shift/TT: 0 pins over; worst _115141_/Y 5.263 fF (at most 23.04)
    pass  fanout/shift/TT: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  slew/shift/FF: 0 pins over; worst _077243_/A2 0.08711 ns (at most 0.15)
    pass  capacitance/shift/FF: 0 pins over; worst _115141_/Y 5.491 fF (at most 23.04)
    pass  fanout/shift/FF: 0 pins over; worst _076624_/Y 24 (at most 24)
    pass  port_buffers: 0 ports meet logic with no buffer or pad between
  sdc: pass
    pass  read/func: holds at 3 corners
    pass  no_help/func: holds at 3 corners
    pass  derate/func: holds at 3 corners
    pass  period/func: holds at 3 corners
    pass  uncertainty/func: holds at 3 corners
    pass  input_delay/func: holds at 3 corners
    pass  output_delay/func: holds at 3 corners
    pass  driver/func: holds at 3 corners
    pass  load/func: holds at 3 corners
    pass  limits/func: holds at 3 corners
    pass  read/shift: holds at 3 corners
    pass  no_help/shift: holds at 3 corners
    pass  derate/shift: holds at 3 corners
    pass  period/shift: holds at 3 corners
    pass  uncertainty/shift: holds at 3 corners
    pass  input_delay/shift: holds at 3 corners
    pass  output_delay/shift: holds at 3 corners
    pass  driver/shift: holds at 3 corners
    pass  load/shift: holds at 3 corners
    pass  limits/shift: holds at 3 corners
    pass  target/core_clk: 0.909 ns (at most 0.909), the shortest period of any mode, against the design's target_ns
    pass  target/ring_clk: 4 ns (at most 4), the shortest period of any mode, against the design's target_ns
    pass  unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
  constrained: pass
    pass  views: 0 cells or macros on signal nets have no Liberty view
    pass  input_delay/func: 0 inputs have no set_input_delay
    pass  output_delay/func: 0 outputs have no set_output_delay
    pass  clock/func: 0 register clock pins have no clock
    pass  endpoints/func: 0 endpoints are unconstrained
    pass  loops/func: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
    pass  generated_clocks/func: 0 generated clocks don't reach their master
    pass  crossings/func: every path between clocks is timed or bounded
    pass  input_delay/shift: 0 inputs have no set_input_delay
    pass  output_delay/shift: 0 outputs have no set_output_delay
    pass  clock/shift: 0 register clock pins have no clock
    pass  endpoints/shift: 0 endpoints are unconstrained
    pass  loops/shift: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
    pass  generated_clocks/shift: 0 generated clocks don't reach their master
    pass  crossings/shift: every path between clocks is timed or bounded
    pass  inputs: 0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
    pass  port_hold: 0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)
    pass  held: 0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])
    pass  registers: 0 registers are clocked in no mode
    note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
  exceptions: pass
    pass  reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    pass  paths: 0 of 10 exceptions match no path in any mode
    pass  blanket: none
  rebuilt: n/a
    note: no [[rebuilt]] view is listed
  levels: n/a
    note: no macro is a hardened block with a gds and no netlist
  goals: open
    pass  bench_requests_per_cycle: 3.85 (at least 3.64)
    pass  bench_latency_cycles: 6 (at most 12)
    pass  die_area_um2/min: 52390 (at least 52389)
    pass  die_area_um2/max: 52390 (at most 52391)
    pass  cells_added: 141 (at most 150)
    pass  cells_removed: 18 (at most 30)
    fail  nets_rerouted: 308 (at most 270)
  faults: pass
    pass  min_gap_ignored: caught by bench:run/test=min_gap: %Error: plb_rebalance.sv:642: Assertion failed in plb_tb.dut.u_rebalance.install_meets_gap: 'assert' failed.; see /var/cache/plb/build-rel11/signoff/eco/faults/min_gap_ignored/run/bench/run.test=min_gap.log
    pass  min_gap_strict: caught by bench:run/test=min_gap: %Error: plb_tb.sv:203: Assertion failed in plb_tb.fail: FAIL cycle 58200: MIN_GAP equal to the gap: no marker within 20724 cycles; see /var/cache/plb/build-rel11/signoff/eco/faults/min_gap_strict/run/bench/run.test=min_gap.log
    pass  min_gap_unread: caught by bench:run/test=ring: %Error: plb_tb.sv:203: Assertion failed in plb_tb.fail: FAIL cycle 2757: core register MIN_GAP reads 0000, expected 5555 (mask ffff); see /var/cache/plb/build-rel11/signoff/eco/faults/min_gap_unread/run/bench/run.test=ring.log
    pass  min_gap_reset: caught by bench:run/test=ring: %Error: plb_tb.sv:203: Assertion failed in plb_tb.fail: FAIL cycle 1621: core register MIN_GAP reads 0001, expected 0000 (mask ffff); see /var/cache/plb/build-rel11/signoff/eco/faults/min_gap_reset/run/bench/run.test=ring.log
    note: the project is over 3 GB, so its copies lack 109 built files of over 1 MB; a fault's needs = [paths] adds some
  record: pass
    pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)
    pass  measured: 0 recorded figures were not measured
    pass  bench_latency_cycles: 6, recorded as 6 (within 0.12)
    pass  bench_requests_per_cycle: 3.85, recorded as 3.85 (within 0.077)
    pass  cell_area_um2: 13187, recorded as 13187 (within 264)
    pass  core_area_um2: 50419, recorded as 50419 (within 1.01e+03)
    pass  die_area_um2: 52390, recorded as 52390 (within 1.05e+03)
    pass  excepted_endpoints: 184, recorded as 184 (within 0.02)
    pass  exceptions: 10, recorded as 10 (within 0.02)
    pass  hold_slack_ns: 0.007864, recorded as 0.007864 (within 0.0182)
    pass  max_delays_ns: 0.9, recorded as 0.9 (within 0.018)
    pass  period_ns: 0.909, recorded as 0.909 (within 0.0182)
    pass  power_mw: 155.7, recorded as 155.7 (within 3.11)
    pass  setup_slack_ns: 0.034321, recorded as 0.034321 (within 0.0182)
    pass  synth_cells: 74718, recorded as 74718 (within 1.49e+03)
    pass  timed_endpoints: 70434, recorded as 70434 (within 1.41e+03)
    pass  wire_length_um: 7.1271e+05, recorded as 7.1271e+05 (within 1.43e+04)
