run,commit,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
000,27bb83f,2026-12-22,demod_channel,gds,-1.874,-89.403,-0.590,0,0,115018,stand-in netlist (5683 cells) to debug the flow; route figures without wires
001,27bb83f,2026-12-22,demod_channel,gds,1.047,0.000,0.085,0,0,285947,first channel RTL on the kit's views; sign-off could not read the DEF (platform tech LEF differs)
002,51e1a66,2026-12-22,demod_channel,gds,1.182,0.000,0.096,0,0,291975,platform views; sign-off 27 checks PASS (setup 1.118 hold 0.081 IR 0.19%); mutants and record fail
003,51e1a66,2026-12-22,pendant_demod,route,1.008,0.000,-0.001,223,12,464675,first top layout on run 002 views; overflow fixed by regrouping top-logic buffers; 12 shorts at front-end pins touching the notch; area is std cells without partitions
004,51e1a66,2026-12-22,pendant_demod,gds,1.172,0.000,0.100,0,0,473515,layouts B-D to GDS (area of C); sign-off slack/electrical: func PASS, shift hold -1.31 ns from scan_clk trunk nets named like their buffers (SPEF lost them); port buffers kept
005,51e1a66,2026-12-22,pendant_demod,gds,1.398,0.000,0.121,0,0,473515,layouts E-H: shift hold repaired on extracted wires in an ECO stage; sign-off shift hold -0.507 (F) to -0.241 (H); area of C
006,51e1a66,2026-12-22,pendant_demod,gds,1.653,0.000,0.101,0,0,473591,layout K2: tree/leg offsets from extraction; ECO without data ports; sign-off slack and electrical PASS (setup 1.591 hold 0.013)
007,51e1a66,2026-12-22,pendant_demod,gds,1.703,0.000,0.157,0,0,523050,partition views rebuilt (880.74 um high); channel foot without rows; ECO repairs func hold (margin 0.2) and pads shift data inputs; sign-off timing+layout+logic groups PASS, 20 checks (setup 1.590 hold 0.005 IR 0.196%); DRC and LVS not run
008,e29f69a,2026-12-22,pendant_demod,signoff,1.590,0.000,0.005,0,0,,release run; partition SIGNOFF PASS (setup 0.266 hold 0.072); top FAIL gatesim and lvs gds/macros
009,5750156,2026-12-22,pendant_demod,signoff,1.836,0.000,0.028,0,0,540239,partition SIGNOFF PASS; top FAIL only on the gate-level pending row (all gatesim items passed); top DRC/LVS had not seen the partitions (merge fault); flat timing FAIL (shift skew 0.893 ns, func hold -0.127 ns)
010,8af4fc3,2026-12-22,pendant_demod,signoff,0.264,0.000,0.003,0,0,547689,clean rebuild; partition FAIL electrical (fanout 9 after SRAM clock hoist); top DRC and LVS PASS with the partitions' layout merged; top FAIL electrical (root pad 422 fF) and levels; flat timing FAIL (trees raised to 4.2-4.5 ns)
011,7e01ccb,2026-12-22,pendant_demod,signoff,1.384,0.000,0.048,0,0,530150,partition SIGNOFF PASS; top SIGNOFF PASS in run 011b (d3e2c76) after the stale pending row went; global route 0 overflow; flat timing FAIL (skew 0.72 per channel domain, shift skew 1.34, shift fast hold -0.074)
012,97dc322,2026-12-22,pendant_demod,signoff,1.189,0.000,0.018,0,0,531220,top rebuilt from the tree with measured offsets and partition clock pin lag; SIGNOFF PASS; flat timing: only shift skew 0.803 ns fails (insertion 5.044); long stops PASS
014,6393e10,2026-12-22,pendant_demod,bench,,,,,,,bench checks for surviving mutants: top mutants 27 of 30 (90%) and control 20 of 20; partition unchanged 26 of 30
015,201d9c3,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,SRAM clock lead held to 0.12 ns in the partition and scan legs trimmed on the routed top; both levels SIGNOFF PASS (partition setup 0.906 hold 0.075); flat timing PASS: shift skew 0.438 ns (insertion 4.304) and func skew at most 0.405 ns
016,072f704,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,bench stops of 60 and 80 ns under software control inside the detector band; both levels SIGNOFF PASS on run 015 layouts
017,ecd4241,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,release run: clean checkout rebuilt byte for byte equal to runs 015 and 016; both levels SIGNOFF PASS with the record check; every own check PASS including the antenna check
018,71b6fd0,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,capture run released after a falling edge with short gaps under a defined slot alignment; top mutants 96.7% (survivor 29 only); both levels SIGNOFF PASS on run 015 layouts
019,0c531f0,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,release bars (signoff --release) on both levels with the figures equal to the record; stops with the enable set during the stop; every own check PASS on run 015 layouts
020,079eff0,2026-12-23,pendant_demod,checks,1.799,0.000,0.043,0,0,525150,failing inputs of the scan shift (cut chain) reset-x (unknown st_valid) and floorplan (turned macro) checks scripted; each fails as it must
021,8f190d0,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,new machine: clean build byte for byte equal to runs 015 to 019; both levels SIGNOFF PASS with the release bars; every own check PASS; CI passed; failing inputs of flat timing and the long-stops run scripted (230f398)
022,a2547fc,2026-12-23,pendant_demod,signoff,1.799,0.000,0.043,0,0,525150,five planted faults in the sign-off (dither unit bench and partition bench; cut chain; unknown st_valid; unreported stop) each caught; both levels SIGNOFF PASS with the release bars (30 and 32 checks); every own check and failing input as it must
023,52a4ff8,2026-12-23,pendant_demod,signoff,1.347,0.000,0.034,0,0,529698,west edge in channel order (u_channel3 in the arm and u_channel2 under the notch); top sign-off passes all but the record (figures then recorded); own checks PASS; flat timing times the reset release; boundary nets unannotated in flat timing (finding); hand-off SDC check PASS; top Liberty check FAIL on 404 partition-port arcs
024,24722b7,2026-12-23,pendant_demod,release,1.347,0.000,0.034,0,0,529698,release 1.0 (tag v1.0): clean build at df06589 (equal to run 023), partition SIGNOFF PASS with release bars; top SIGNOFF PASS with release bars at 24722b7 (record power corrected); every own check PASS but check-top-liberty (432 arcs); hand-off built; extra DRC rules 0 violations at both levels; CI passed on df06589
025,6b7667f,2026-12-23,pendant_demod,signoff,1.347,0.000,0.034,0,0,529698,new machine: release 1.0 rebuilt and both levels SIGNOFF PASS with release bars; partition timing views on the sign-off parasitics (flow extraction had the platform cut resistance); a top built on them failed shift hold and insertion so its layout stages keep the flow-extracted views; top SIGNOFF PASS with release bars on the timing views; check-top-liberty PASS (worst 9.1 ps); check-handoff-sdc PASS
026,2cf56a9,2026-12-24,pendant_demod,release,1.347,0.000,0.034,0,0,529698,release 1.1 (tag v1.1): whole sequence on 2cf56a9 from an empty build folder; both levels SIGNOFF PASS with release bars (31 and 32 checks); every own check and failing input as it must; hand-off built; check-top-liberty and check-handoff-sdc PASS with failing inputs as they must; CI passed; extra DRC rules 0 violations at both levels
027,b5f99e0,2026-12-24,pendant_demod,signoff-partial,1.711,0.000,0.097,0,0,,flow wire values from the kit per corner (flow within 20 ps of sign-off but partition shift setup 83 ps); one set of partition views; SRAM Liberty limit in pF for layout; tree roots at the muxes and partition clock legs built apart (no offsets; trees unchanged with +0.1 ns in the views); top ECO hold margin 0.05 ns (1128 hold buffers); slack clocks electrical routing antenna parasitics PASS at both levels; flat timing PASS
028,fb9e87f,2026-12-24,pendant_demod,release,1.711,0.000,0.097,0,0,471036,release 1.2 (tag v1.2): whole sequence on fb9e87f from an empty build folder; both levels SIGNOFF PASS with release bars (31 and 32 checks); every own check and failing input as it must; hand-off built; check-handoff-sdc PASS; check-top-liberty FAIL at slow (43 ADC hold arcs of channels 1 and 3 up to 15.8 ps against 10 ps; fast within 5.7 ps) listed as the release deviation; CI passed; extra DRC rules 0 violations at both levels
029,a24f0e2,2026-12-24,pendant_demod,release,1.719,0.000,0.097,0,0,471082,release 1.2.1 (tag v1.2.1): a buffer beside each clock multiplexer select (top ECO); whole sequence on a24f0e2 from an empty build folder; both levels SIGNOFF PASS with release bars (31 and 32 checks); every own check and failing input as it must; hand-off built; check-top-liberty PASS (2.2 ps slow, 5.7 ps fast); check-handoff-sdc PASS; CI passed; extra DRC rules not rerun
030,c6a7181,2026-12-24,pendant_demod,checks,1.719,0.000,0.097,0,0,471082,on release 1.2.1 build (a24f0e2): extra DRC rules on the top 0 violations (862 rules); make correlation (top func setup 25 ps; partition shift setup 83 ps); make leg-coupling (channel 2 leg coupling 0.81 of 199 fF; insertion moves 3 ps at most at Miller 2 and 0; hold unchanged); tree options only through the tool hook (both final.def equal to release 1.2.1)
031,9ca1a8a,2026-12-24,pendant_demod,release,1.719,0.000,0.097,0,0,471080,release 1.2.2 (tag v1.2.2): chip reset run enters and leaves test mode by the rule (last shift all ones; failing input leave without reset fails on the top final netlist); layouts equal release 1.2.1 (final.def byte for byte); whole sequence on 9ca1a8a from an empty build folder; both levels SIGNOFF PASS with release bars (31 and 32 checks); every own check and failing input as it must; hand-off built; check-top-liberty PASS (2.2 ps slow); check-handoff-sdc PASS; CI passed (821 s)
032,deef4b6,2026-12-24,pendant_demod_drop_flags,eco,1.038,0.000,0.066,0,0,473078,drop_flags ECO on the development build (layouts equal release 1.2.2): 86 cells added (82 logic; 4 hold buffers); 0 moved/resized/removed; 205 start fillers taken out; ECO check no endpoint moved under margin; ECO level signoff checks passed but lvs/drc (stale partition sign-off; drc stopped after 60 min flat); figures of record written with --only
033,785f32b,2026-12-25,pendant_demod_drop_flags,release,1.038,0.000,0.066,0,0,473078,release 1.3 (tag v1.3): whole sequence on 785f32b from an empty build folder; demod_channel PASS (31); pendant_demod (frozen; final.def equal to release 1.2.2) PASS (32); pendant_demod_drop_flags PASS (33) with release bars; every own check and failing input as it must; CI passed (1525 s)
034,d4784c0,2026-12-25,pendant_demod_drop_flags,release,1.038,0.000,0.066,0,0,473078,release 1.3.1 (tag v1.3.1): test-mode rst_n release rule stated and checked by the benches (fault caught at top and ECO levels); nine interface statements corrected; layouts equal release 1.3 (final.def byte for byte on a new machine); whole sequence on d4784c0 from an empty build folder; demod_channel PASS (31); pendant_demod PASS (32); pendant_demod_drop_flags PASS (33) with release bars; every own check and failing input as it must; hand-off built; check-top-liberty and check-handoff-sdc PASS; CI passed (2260 s)
