run,record,stage,lanes,cells,wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_area_um2,design_area_um2,utilization_pct,slvt_pct
placement-trial,runs/placement-trial.rst,detailed placement,32,45190,0.0112,0,-0.0105,0.0985,not routed,22671.8,12953,57,9.2
backend-first-pass,runs/backend-first-pass.rst,global route on the committed floorplan,32,51102,0.0123,0,0.0054,0,not routed,22671.8,13490,60,7.4
backend-first-pass,runs/backend-first-pass.rst,clock tree,32,48718,0.0234,0,0.0060,,not routed,22671.8,13350,59,7.1
backend-first-pass,runs/backend-first-pass.rst,global route,32,49715,0.0163,0,0.0060,0,not routed,22671.8,13432,59,6.9
backend-first-pass,runs/backend-first-pass.rst,routed ECO and fill,32,49914,0.0262,0,0.0056,0,0,22671.8,13448,59,6.9
backend-first-pass,runs/backend-first-pass.rst,sign-off,32,49914,0.0320,0,0.0057,0,46,22671.8,13448,59.3,6.9
backend-first-pass,runs/backend-first-pass.rst,routed ECO and fill with denser straps and port buffers,32,49927,0.0164,0,0.0051,0,0,22671.8,13441,59,7.3
backend-second-pass,runs/backend-second-pass.rst,clock tree,32,49017,0.0174,0,0.0020,,not routed,22671.8,13283,59,8.3
backend-second-pass,runs/backend-second-pass.rst,global route,32,50458,0.0159,0,0.0076,0,not routed,22671.8,13368,59,8.1
backend-second-pass,runs/backend-second-pass.rst,routed ECO and fill,32,50458,0.0178,0,0.0071,0,0,22671.8,13368,59,8.1
backend-second-pass,runs/backend-second-pass.rst,sign-off,32,50458,0.0197,0,0.0066,0,0,22671.8,13368,59,8.1
rtl-freeze,runs/rtl-freeze.rst,sign-off from a clean clone,32,50458,0.0197,0,0.0066,0,0,22671.8,13368,59,8.1
clock-budgets,runs/clock-budgets.rst,clock-tree check on the second pass final layout,32,50458,0.0197,0,0.0066,0,0,22671.8,13368,59,8.1
handoff-views,runs/handoff-views.rst,hand-off views of the second back-end pass,32,,,,,,,,,,
mutants,runs/mutants.rst,"mutants, default draw, build/mut_function: 29 of 30 all, 17 of 20 control",32,,,,,,,,,,
mutants,runs/mutants.rst,"mutants, --seed 1, build/mut_seed1: 26 of 30 all, 18 of 20 control",32,,,,,,,,,,
mutants,runs/mutants.rst,"mutants, --seed 2, build/mut_seed2: 28 of 30 all, 19 of 20 control",32,,,,,,,,,,
mutants,runs/mutants.rst,"mutants, default draw under load, build/mut_after_new: 29 of 30 all, 17 of 20 control",32,,,,,,,,,,
hold-closure-1,runs/hold-closure.rst,"global route, chains along the tree",32,46907,0.0111,0,0.0063,0,not routed,22671.8,,,
hold-closure-2,runs/hold-closure.rst,"global route, chains along the tree, SRAMs 50 ps ahead",32,46428,0.0107,0,0.0063,0,not routed,22671.8,,,
hold-closure-4,runs/hold-closure.rst,"global route, attempt 2 with the strongest buffer on each SRAM's trunk",32,46517,0.0102,0,0.0063,0,not routed,22671.8,,,
hold-closure-7,runs/hold-closure.rst,"global route, attempt 4 with the 30 um stub limit, LVT tree",32,46730,0.0138,0,0.0063,0,not routed,22671.8,,,
hold-closure-8,runs/hold-closure.rst,"global route, attempt 7 with an SLVT tree",32,46184,0.0140,0,0.0049,0,not routed,22671.8,,,
signoff-locked-limits,runs/signoff-locked-limits.rst,sign-off from a clean clone at 95fb15b,32,46184,0.0250,0,0.0030,0,0,22671.8,12981.6,57.7,8.95
handoff-views,runs/handoff-views.rst,"hand-off views of release 1.0, largest arc difference 0.99 ps of 7572",32,,,,,,,,,,
release-1.0,runs/release-1.0.rst,"release sign-off (--release) on the layout of 95fb15b, 29 passed",32,46184,0.0250,0,0.0030,0,0,22671.8,12981.6,57.7,8.95
drc-draws,runs/release-1.0.rst,"drc, default draw and --seed 1 to 4: 137 of 255 windows, 0 judged markers",32,,,,,,0,,,,
speed-grade-1g25-budget,runs/speed-grade-1g25.rst,"release 1.0 layout timed at 0.8 ns, sign-off's parasitics",32,46184,-0.1761,-149.56,,,,22671.8,,,8.95
speed-grade-1g25-1,runs/speed-grade-1g25.rst,"detailed placement, synthesis at 800 ps",32,46519,-0.0660,-1.913,0.0128,,not routed,22671.8,13151,58,12.1
speed-grade-1g25-1,runs/speed-grade-1g25.rst,"global route, synthesis at 800 ps",32,47868,-0.0815,-0.152,0.0062,0,not routed,22671.8,13365,59,14.6
speed-grade-1g25-2,runs/speed-grade-1g25.rst,"global route, handshake outputs bounded one period inside",32,,0.0098,0,0.0058,0,not routed,22671.8,,,
speed-grade-1g25-3,runs/speed-grade-1g25.rst,"detailed placement, pins frozen",32,47494,0.0087,0,0.0148,,not routed,22671.8,13182,58,15.0
speed-grade-1g25-3,runs/speed-grade-1g25.rst,"global route, pins frozen",32,49544,0.0028,0,0.0064,0,not routed,22671.8,13425,59,17.8
speed-grade-1g25-4,runs/speed-grade-1g25.rst,"sign-off, slew mended in the routed ECO",32,49915,0.0126,0,0.0058,0,0,22671.8,,,16.4
speed-grade-1g25-5,runs/speed-grade-1g25.rst,"global route, leaf clusters of 20",32,49633,0.0092,0,0.0054,0,not routed,22671.8,13455,59,17.3
speed-grade-1g25-6,runs/speed-grade-1g25.rst,"global route, no SRAM buffer below the root's net",32,49384,0.0094,0,0.0054,0,not routed,22671.8,13647,60,18.1
speed-grade-1g25-6,runs/speed-grade-1g25.rst,"sign-off of the grade from a clean clone at adfba49",32,52104,0.0195,0,0.0042,0,0,22671.8,13647,59.8,20.58
release-1.1-1g0,runs/speed-grade-1g25.rst,"sign-off of the 1.0 GHz block from a clean clone at adfba49",32,45690,0.0244,0,0.0062,0,0,22671.8,13074,57.2,10.60
drc-draws-1g25,runs/speed-grade-1g25.rst,"drc of the grade, default draw and --seed 1 to 4: 134 of 255 windows, 0 judged markers",32,,,,,,0,,,,
handoff-views-1g25,runs/handoff-views.rst,"hand-off views of the grade on a copy of the release 1.1 layout, short input checks raised to the timer's: 7572 arcs within 0.65 ps",32,,,,,,,,,,
clock-arrival-1g0,runs/clock-arrival.rst,"sign-off's slack and electrical on the 1.0 GHz layout with spare cells, clock roots beside their ports",32,47471,0.0369,0,0.0044,,,22671.8,13261,58,10.7
clock-arrival-1g25,runs/clock-arrival.rst,"sign-off's slack and electrical on the 1.25 GHz layout with spare cells, clock roots beside their ports",32,51725,0.0172,0,0.0037,,,22671.8,13648,60,16.6
spare-cells-1g0,runs/spare-cells.rst,"sign-off's slack and clocks on the 1.0 GHz layout with spare cells (build/spares)",32,47471,0.0369,0,0.0044,0,,22671.8,13261,58.1,10.7
spare-cells-1g25,runs/spare-cells.rst,"sign-off's slack and clocks on the 1.25 GHz layout with spare cells (build/spares_1g25)",32,51725,0.0172,0,0.0037,0,,22671.8,13648,59.8,16.6
release-1.2-attempt-1,runs/release-1.2.rst,"sign-off of the 1.0 GHz base from a clean clone at 38d1ff0: crossings failed, chain 15 ended on a synchronizer's first stage",32,,,,,,,22671.8,,,
release-1.2-attempt-2,runs/release-1.2.rst,"sign-off of the 1.0 GHz base from a clean clone at 9ba0b62: hold failed at FF, scan_in[0] to the head of chain 0",32,,,,-0.0024,,,22671.8,,,
release-1.2-1g0,runs/release-1.2.rst,"sign-off of the 1.0 GHz base from a clean clone at 197961d",32,47745,0.0377,0,0.0048,0,0,22671.8,13181,58.1,10.19
release-1.2-1g25,runs/release-1.2.rst,"sign-off of the 1.25 GHz base from a clean clone at 197961d",32,52178,0.0183,0,0.0070,0,0,22671.8,13569,59.9,16.00
release-1.2-eco1,runs/eco1.rst,"sign-off of ECO 1 on the 1.0 GHz base, clean clone at 112e420",32,47745,0.0376,0,0.0048,0,0,22671.8,13181,58.1,10.19
release-1.2-1g25-eco1,runs/eco1.rst,"sign-off of ECO 1 on the 1.25 GHz base, clean clone at 112e420",32,52178,0.0188,0,0.0072,0,0,22671.8,13569,59.9,16.00
clock-arrival-1g25-leaves,runs/clock-arrival.rst,"sign-off's slack, clocks and electrical on the 1.25 GHz layout rebuilt from the clock tree stage with the port-register leaves raised (23ca151)",32,52510,0.0168,0,0.0056,0,,22671.8,13688,60,14.8
release-1.2-1g25-leaves,runs/release-1.2.rst,"sign-off of the 1.25 GHz base with raised port-register leaves, clean clone at 2f3e422",32,52510,0.0168,0,0.0056,0,0,22671.8,13688,60.0,14.82
release-1.2-1g25-eco1-attempt,runs/release-1.2.rst,"sign-off of ECO 1 on that base, clean clone at 2f3e422: routing failed, 16 M2 end-of-line violations at spare island 39",32,52510,0.0168,0,0.0058,,16,22671.8,,,
release-1.2-1g25-eco1-freed,runs/eco1.rst,"sign-off of ECO 1 on that base with 13 nets freed and rerouted, clean clone at 1cc5327",32,52510,0.0168,0,0.0058,0,0,22671.8,13688,60.0,14.82
release-1.2-1g0-2f3e422,runs/release-1.2.rst,"sign-off of the 1.0 GHz base and of its ECO 1, clean clones at 2f3e422, layouts equal to the first release 1.2 runs",32,47745,0.0377,0,0.0048,0,0,22671.8,13181,58.1,10.19
compact-trial-1,runs/compact-derivative.rst,"global route, trial 1: map pair as a row 10.8 um below the north edge, density 0.72; 5 edges over capacity after repair",32,,0.0109,0,,5 edges,not routed,18256.8,,,
compact-trial-2a,runs/compact-derivative.rst,"global route, trial 2a: map row flush with the north edge, capture 13.5 um and map 8.1 um from their edges; 2 edges over capacity after repair",32,,0.0215,0,,2 edges,not routed,18256.8,,,
compact-trial-2b,runs/compact-derivative.rst,"global route, trial 2b: 2a spread by routing demand",32,,0.0202,0,,0,not routed,18256.8,,,
compact-trial-3a,runs/compact-derivative.rst,"global route, trial 3a: 2b at density 0.69, chosen",32,,0.0193,0,,0,not routed,18256.8,,,
compact-trial-3b,runs/compact-derivative.rst,"global route, trial 3b: 2a at density 0.69",32,,0.0139,0,,0,not routed,18256.8,,,
compact-signoff-256ea54,runs/compact-derivative.rst,"sign-off of ssb_tracker_compact at commit 256ea54: 28 checks passed, record failed for want of its row",32,47168,0.0363,0,0.0062,0,0,18256.8,13133.6,71.9,10.76
eco1-slew-attempt-1,runs/eco1.rst,"1.0 GHz ECO with _01186_ rerouted clear of clknet_leaf_14_clk: worst clock pin slew 41.2 ps at FF, not kept",32,47745,0.0376,0,0.0048,0,0,22671.8,,,
eco1-slew-attempt-2,runs/eco1.rst,"1.0 GHz ECO with _01184_ and _01185_ rerouted two tracks clear of clknet_leaf_0_clk: worst clock pin slew 39.6 ps at FF, kept",32,47745,0.0376,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.3-1g0,runs/release-1.3.rst,"sign-off of the 1.0 GHz base, clean clone at 2cc6c14, layout equal to release 1.2",32,47745,0.0377,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.3-1g25,runs/release-1.3.rst,"sign-off of the 1.25 GHz base, clean clone at 2cc6c14, layout equal to release 1.2",32,52510,0.0168,0,0.0056,0,0,22671.8,13688,60.0,14.82
release-1.3-1g0-eco1,runs/release-1.3.rst,"sign-off of ECO 1 on the 1.0 GHz base with the clock clearance, clean clone at 2cc6c14",32,47745,0.0376,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.3-1g25-eco1-oom,runs/release-1.3.rst,"sign-off of ECO 1 on the 1.25 GHz base, clean clone at 2cc6c14: routing check's router killed for want of memory",32,52510,,,,,,22671.8,,,
release-1.3-1g25-eco1,runs/release-1.3.rst,"the same sign-off made again, layout equal to release 1.2",32,52510,0.0168,0,0.0058,0,0,22671.8,13688,60.0,14.82
release-1.3-compact,runs/release-1.3.rst,"sign-off of ssb_tracker_compact, clean clone at 2cc6c14",32,47168,0.0363,0,0.0062,0,0,18256.8,13133.6,71.9,10.76
release-1.4-1g0,runs/release-1.4.rst,"sign-off of the 1.0 GHz base, clean clone at 37bf4a3, layout equal to release 1.3",32,47745,0.0377,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.4-1g25,runs/release-1.4.rst,"sign-off of the 1.25 GHz base, clean clone at 37bf4a3, layout equal to release 1.3",32,52510,0.0168,0,0.0056,0,0,22671.8,13688,60.0,14.82
release-1.4-1g0-eco1,runs/release-1.4.rst,"sign-off of ECO 1 on the 1.0 GHz base, clean clone at 37bf4a3, layout equal to release 1.3",32,47745,0.0376,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.4-1g25-eco1,runs/release-1.4.rst,"sign-off of ECO 1 on the 1.25 GHz base, clean clone at 37bf4a3, layout equal to release 1.3",32,52510,0.0168,0,0.0058,0,0,22671.8,13688,60.0,14.82
release-1.4-compact,runs/release-1.4.rst,"sign-off of ssb_tracker_compact, clean clone at c7f9025, layout equal to release 1.3",32,47168,0.0363,0,0.0062,0,0,18256.8,13133.6,71.9,10.76
lp-tree-trials,runs/low-power-dropin.rst,"six clock-tree trials of ssb_tracker_lp, each routed and judged with the flow's own extraction; table in the record",32,,,,,,not judged,22671.8,,,
release-1.4-lp,runs/low-power-dropin.rst,"sign-off of ssb_tracker_lp with --record, clean clone at c7f9025",32,47514,0.0263,0,0.0049,0,0,22671.8,13279,58.1,10.70
release-1.5-1g0,runs/release-1.5.rst,"sign-off of the 1.0 GHz base with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,47745,0.0377,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.5-1g25,runs/release-1.5.rst,"sign-off of the 1.25 GHz base with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,52510,0.0168,0,0.0056,0,0,22671.8,13688,60.0,14.82
release-1.5-1g0-eco1,runs/release-1.5.rst,"sign-off of ECO 1 on the 1.0 GHz base with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,47745,0.0376,0,0.0048,0,0,22671.8,13181.3,58.1,10.19
release-1.5-1g25-eco1,runs/release-1.5.rst,"sign-off of ECO 1 on the 1.25 GHz base with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,52510,0.0168,0,0.0058,0,0,22671.8,13688,60.0,14.82
release-1.5-compact,runs/release-1.5.rst,"sign-off of ssb_tracker_compact with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,47168,0.0363,0,0.0062,0,0,18256.8,13133.6,71.9,10.76
release-1.5-lp,runs/release-1.5.rst,"sign-off of ssb_tracker_lp with --record, clean clone at 0dcdd54, layout equal to release 1.4",32,47514,0.0263,0,0.0049,0,0,22671.8,13279,58.1,10.70
release-1.5-eco1-drc-seed160,runs/release-1.5.rst,"sign-off drc alone with --seed 160 on ECO 1 of the 1.0 GHz base, rebuilt at 1e0033d and equal to its release 1.5 digest; only drc was run",32,,,,,,0,,,,
eco2-lp-new-layout,runs/eco2.rst,"new layout run of ssb_tracker_lp from the repaired copy (the RTL patch of d7ec900), judged with the flow's own extraction: clk mean arrival at the port registers 202.0 ps at SS against 203.7 ps, not kept",32,,0.0207,0,0.0087,,not judged,22671.8,,,
release-1.6-eco1,runs/eco2.rst,"sign-off of ssb_tracker_eco1 (ECO 1 and ECO 2 in metal) with --record, clean clone at f426cbe",32,47745,0.0377,0,0.0049,0,0,22671.8,13181.3,58.1,10.19
release-1.6-1g25-eco1,runs/eco2.rst,"sign-off of ssb_tracker_1g25_eco1 (ECO 1 and ECO 2 in metal) with --record, clean clone at f426cbe",32,52510,0.0168,0,0.0058,0,0,22671.8,13688,60.0,14.82
release-1.6-compact,runs/eco2.rst,"sign-off of ssb_tracker_compact (ECO 2 in metal on the release 1.5 layout) with --record, clean clone at f426cbe",32,47168,0.0363,0,0.0063,0,0,18256.8,13133.6,71.9,10.76
release-1.6-lp,runs/eco2.rst,"sign-off of ssb_tracker_lp (ECO 2 in metal on the release 1.5 layout) with --record, clean clone at f426cbe",32,47514,0.0264,0,0.0049,0,0,22671.8,13279,58.1,10.70
release-1.6-release-runs,runs/eco2.rst,"signoff run --release on the four shipped levels, on the layouts of the release-1.6 sign-offs: SIGNOFF PASS, 30 passed each, nothing open",32,,,,,,0,,,,
