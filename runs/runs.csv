run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
fold_part_01,fold_part,place,0.536,0.000,,,,393133,outline 1138.56 x 948.78 um for NUM_HYP 2; chains open; hold not judged on ideal clocks
fold_part_02,fold_part,place,0.386,0.000,,,,394485,four scan chains stitched after the first global placement
fold_part_03,fold_part,cts,0.139,0.000,0.047,,,431477,bank clock pins moved onto the register tree; 205 hold buffers
fold_part_04,fold_part,grt,,,,1470,,,global route failed: no vertical capacity over the stacked banks
fold_part_05,fold_part,place,0.367,0.000,,,,394362,bank 0 shifted 172.8 um east of bank 1
fold_part_05,fold_part,cts,0.037,0.000,0.026,,,433110,worst path bank 1 to u_search/read_data
fold_part_05,fold_part,grt,-0.040,-0.036,0.052,0,,434106,flow repair on global-route parasitics with both corners; 35 antenna diodes
fold_part_06,fold_part,route,-0.611,-4.519,-0.047,,0,434112,sign-off at slow max RC; nominal extraction gave -0.181; 53 slew misses
fold_part_07,fold_part,route,0.077,0.000,-0.028,,0,434890,one repair round on extracted parasitics; 27 slew and 2 capacitance misses left
fold_part_08,fold_part,route,-0.205,-0.568,0.085,,0,437138,slew and capacitance clean; a detoured net lost 0.28 ns when routed again
hawfinch_01,hawfinch,place,0.065,0.000,,,,459023,die 2703.36 x 2252.88 um from the two-bank partition; spine 355.32 um; band 396.24 um; own regions 33% after placement
hawfinch_02,hawfinch,place,0.065,0.000,,,,459023,four top chains of 1108 or 1109 flops stitched by place; one lockup latch from clk_ro to clk_core
hawfinch_03,hawfinch,cts,0.001,0.000,0.045,,,,buffer every 200 um; partition clock gates on a tap of the tree; partitions within 0.05 ns of the top's mean
hawfinch_04,hawfinch,grt,,,,11936,,,global route stopped: overflow at the corner of u_fold3 under band cells south of the spine
fold_part_09,fold_part,route,0.044,0.000,0.101,,0,437370,two repair rounds; timing and layout groups pass; IR drop 0.046%
hawfinch_05,hawfinch,route,-1.797,-20.190,-0.126,0,0,527914,sign-off at slow max RC; a weak gate on a 630 um net; clock fanout 32 and a 1000 um leaf; two TopMetal2 shorts; IR 4.7 mV
hawfinch_06,hawfinch,grt,,,,2,,,global route ended with 2 tracks over on Metal5 beside the FIFO SRAM after 30 rounds; 60 rounds cleared it
hawfinch_06,hawfinch,route,-1.332,-11.390,0.048,0,0,534530,sign-off at slow max RC; shorts and clock slews gone; power and IR did not run on a name clash
hawfinch_07,hawfinch,grt,,,,5,,,global route ended 5 tracks over on Metal3 and Metal5 under the FIFO SRAM's east end after 60 rounds; Metal3 adjustment 0.35 cleared a trial after 51
fold_part_11,fold_part,route,0.044,0.000,0.101,,0,437370,rebuilt from a clean checkout on a new machine; same repair figures as run 09; full sign-off PASS, power 20.7 mW
hawfinch_08,hawfinch,route,0.028,0.000,0.081,0,0,557903,full sign-off: slack, electrical, IR, LVS pass; port skew 0.598 ns at one scan-out register; DRC fails in the top's TopMetal2 grid and beside the FIFO SRAM
hawfinch_09,hawfinch,route,-0.550,-6.428,0.001,0,0,557210,sign-off without the function checks: DRC clean and port skew met with no pending rows; setup misses on the configuration copy whose registers were outside the band
hawfinch_10,hawfinch,route,-0.417,-1.639,-0.007,0,0,556440,full sign-off: DRC, LVS, IR, clocks, electrical, function and goals pass; setup misses on 10 configuration-copy endpoints and hold by 7 ps at scan_in[0]; levels failed only because the partition run ended later
hawfinch_11,hawfinch,route,0.023,0.000,0.067,0,0,560334,flow from synthesis with clk_core timed as sign-off does (read pointer bound no longer widened by the scan swap); full sign-off SIGNOFF PASS, 31 checks
hawfinch_12,hawfinch,route,0.207,0.000,0.095,0,0,553940,"bridge fix (core side held down until the bus side has seen a core reset) and a second repair round that reroutes the cut nets globally; full sign-off SIGNOFF PASS, 31 checks with record written"
hawfinch_13,hawfinch,route,-0.372,,-0.026,,,,"experiment: wire capacitance fitted to the extraction (TOP_LAYER_RC = fit), four threads; figures after detailed routing and before repair (platform table: -0.589 / +0.046); not signed off"
hawfinch_14,hawfinch,route,0.135,0.000,0.078,0,0,560042,"option TOP_LAYER_RC = fit: wire capacitance fitted at each corner and setup repair to +0.2 ns before routing; -0.152 / +0.040 ns after detailed routing before repair, one repair round; full sign-off SIGNOFF PASS, 31 checks; the stricter antenna deck fails (six gates at 237 to 253), so not the default; partition of the release 1.1 build"
fold_part_12,fold_part,route,0.044,0.000,0.101,0,0,437370,"rebuilt with make signoff on a new machine, RTL unchanged; figures equal to run 11 but power 20.48 mW (new bench grouping); full sign-off SIGNOFF PASS, 30 checks with record written"
hawfinch_15,hawfinch,route,0.066,0.000,0.098,0,0,570743,"repair of the defects at the ports (trk_count, hawfinch, pwr_ctl, dwell_seq, loop_ctl, ahb_regs, ahb_bridge) laid out in a new run; -0.821 / -0.018 ns after detailed routing before repair, two repair rounds; full sign-off SIGNOFF PASS, 31 checks with record written, after the four-state fix"
hawfinch_16,hawfinch,route,0.257,0.000,0.098,0,0,570544,"repair kept off the nets from partition outputs to their clamps (don't-touch from the floorplan, diodes allowed); -0.770 / -0.012 ns after detailed routing before repair, two repair rounds; full sign-off SIGNOFF PASS, 31 checks with record written; partition of the release 1.1 build"
fold_part_13,fold_part,route,0.044,0.000,0.101,0,0,437370,"rebuilt with make signoff on an empty build folder, sources unchanged; full sign-off SIGNOFF PASS, 30 checks with record written, figures equal to those held"
hawfinch_17,hawfinch,route,0.193,0.000,0.100,0,0,570498,"grid with every TopMetal2 clearance at 5 um (TM2.bR), no marker in make tm2-spacing; -0.854 / +0.014 ns after detailed routing before repair; two rounds left -0.095 ns in sign-off, a third round (buffers after three drive-1 cells) mended it; full sign-off SIGNOFF PASS, 31 checks with record written; the stricter antenna deck fails (four gates at Metal4 ratios 337.7 and 262.6); partition of fold_part run 13"
hawfinch_18,hawfinch,route,0.270,0.000,0.095,0,0,570152,"input pins of the partition and the FIFO SRAM given a gate area on every layer before global routing, so that the flow's antenna repair judges them; -0.903 / +0.008 ns after detailed routing before repair, two repair rounds (the third found nothing); full sign-off SIGNOFF PASS, 32 checks; the stricter antenna deck passes with no gate at the ratio of 200; partition of fold_part run 13; the release 1.3 build repeats it in DEF and netlist"
