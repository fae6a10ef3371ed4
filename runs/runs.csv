level,run,rtl,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
ltl_port,first synthesis,dee093e,synthesis,,,,,,4683,runs/ltl_port/first_synthesis.rst
ltl_port,placement,1239ff6,placement,-1.1,-1.1,,,,5387,runs/ltl_port/placement.rst
ltl_port,placement,6985031,placement,-0.3,-0.5,,,,,runs/ltl_port/placement.rst
ltl_port,clock tree,52d86bc,clock tree,7.8,0,6.0,,,,runs/ltl_port/clock_tree.rst
ltl_port,"margins 5/8, 5/8",b61d425,GDS,-7.0,-7.0,0.9,0,0,6035.6,runs/ltl_port/routing.rst
ltl_port,"margins 5/8, 20/15",0204ad7,GDS,23.6,0,2.3,0,0,6378.4,runs/ltl_port/routing.rst
ltl_top,placement run 2,,placement,-186.1,-5450,,,,,runs/ltl_top/placement.rst
ltl_top,placement run 3,,placement,-102.8,-2217,,,,,runs/ltl_top/placement.rst
ltl_top,placement run 5,,global route,-71.9,-4782,,190444,,,runs/ltl_top/placement.rst
ltl_top,placement run 6,,global route,-170.5,-9541,,190632,,,runs/ltl_top/placement.rst
ltl_top,placement run 7,,global route,-84.5,-7213,,15811,,,runs/ltl_top/placement.rst
ltl_port,"margins 5/10, 20/10",0204ad7,GDS,26.1,0,2.1,0,0,6140.2,runs/ltl_port/routing.rst
ltl_port,"PCS inputs held from the clock pin",0204ad7,GDS,28.1,0,4.5,0,0,6236.1,runs/ltl_port/routing.rst
ltl_top,frozen RTL placement,9d936a5,placement,-97.7,-22439.9,,,,1775.9,runs/ltl_top/clock_tree.rst
ltl_top,frozen RTL clock tree,9d936a5,clock tree,-160.5,-91883,0.67,,,,runs/ltl_top/clock_tree.rst
ltl_top,frozen RTL global route,9d936a5,global route (stopped),,,,1196,,,runs/ltl_top/clock_tree.rst
ltl_top,split fork placement,75eff43,placement,-55.3,-97.4,,,,,runs/ltl_top/routing.rst
ltl_top,split fork clock tree,75eff43,clock tree,-17.8,,,,,,runs/ltl_top/routing.rst
ltl_top,split fork global route,75eff43,global route,,,,70,,,runs/ltl_top/routing.rst
ltl_top,split fork detailed route,75eff43,GDS,-455,,-237,0,0,,runs/ltl_top/routing.rst
ltl_top,rebalancing and repair ECO (lost),75eff43,detailed route (35 violations; database lost),-42.7,-80366,,,35,,runs/ltl_top/eco.rst
ltl_top,names-only ECO and whole sign-off,75eff43,GDS,-381.7,-39300,-243.8,0,6,3767.5,runs/ltl_top/eco.rst
ltl_top,second route placement (pin band doubled),75eff43,placement,-23.2,-82.0,,,,,runs/ltl_top/second_route.rst
ltl_top,second route clock tree,75eff43,clock tree,-16.0,-42.6,9.0,,,,runs/ltl_top/second_route.rst
ltl_top,second route global route (plain),75eff43,global route,-750.1,-291632,-67.9,5425,,,runs/ltl_top/second_route.rst
ltl_top,second route global route (by resistance),75eff43,global route,-728.7,-180215,-17.8,5696,,,runs/ltl_top/second_route.rst
ltl_top,second route global-route repair,75eff43,global route,-40.2,-119,-5.4,,,,runs/ltl_top/second_route.rst
ltl_top,second route detailed route within M7 (stopped),75eff43,detailed route (77 violations after 16 passes),,,,,77,,runs/ltl_top/second_route.rst
ltl_top,second route and whole sign-off,75eff43,GDS,-93.1,-1797,-4.4,0,22,3815.4,runs/ltl_top/second_route.rst
ltl_top,third route placement (M8 and M9 pairs every 5.4 um; eight threads),75eff43,placement,-50.1,-587.1,,,,,runs/ltl_top/third_route.rst
ltl_top,third route clock tree,75eff43,clock tree,-25.2,-129.2,5.8,,,,runs/ltl_top/third_route.rst
ltl_top,third route global route and clock balance,75eff43,global route,-365.2,-9920.7,-33.8,6756,,,runs/ltl_top/third_route.rst
ltl_top,third route global-route repair (detailed router's session),75eff43,global route,-77.2,-550.2,-10.4,,,,runs/ltl_top/third_route.rst
ltl_top,third route repair after detailed routing (taken out),75eff43,detailed route (0 violations; not kept),-2341.5,-15446,-22.7,,,,runs/ltl_top/third_route.rst
ltl_top,third route and whole sign-off,75eff43,GDS,-137.3,-2826,-19.5,,12,3891.8,runs/ltl_top/third_route.rst
ltl_port,RTL c23b4ce before the ECO,c23b4ce,GDS,-2.8,-2.8,4.9,0,0,6276.9,runs/ltl_port/rehardened.rst
ltl_port,RTL c23b4ce after the ECO (26 LVT swaps) and whole sign-off,c23b4ce,GDS,9.7,0,3.5,0,0,6277.3,runs/ltl_port/rehardened.rst
ltl_top,fourth route placement,c23b4ce,placement,-111.9,-2029.5,,,,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route clock tree,c23b4ce,clock tree,-47.1,-521.6,-0.6,,,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route global route (partitions as blocks),c23b4ce,global route,-247.0,-13893.8,-26.7,5809,,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route repair before detailed routing (partitions as blocks),c23b4ce,global route,-30.9,-264.8,0.0,,,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route detailed route with margin blockages (stopped),c23b4ce,detailed route (194 violations after 11 passes; stopped),,,,,194,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route global route (partitions as pads),c23b4ce,global route,-12.2,-92.4,-16.5,0,,,runs/ltl_top/fourth_route.rst
ltl_top,fourth route repair before detailed routing (partitions as pads),c23b4ce,global route,-9.9,-28.4,2.4,,,,runs/ltl_top/fourth_route.rst
ltl_top,partition edges at global routing (trials on the third route),75eff43,global route,-19.3,-280,-13.1,0,,,runs/ltl_top/partition_edges.rst
ltl_top,fifth route clock tree,c23b4ce,clock tree,-59.0,-610.7,4.1,,,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route global route (M7 strap keep-outs),c23b4ce,global route,-27.0,-275.7,-15.2,0,,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route repair before detailed routing (50 ps margin),c23b4ce,global route,-27.0,-213.9,8.0,,,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route detailed route (twenty passes),c23b4ce,detailed route,,,,,24,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route ECO repair at sign-off's extraction (before its route),c23b4ce,ECO repair,-52.6,-580.2,5.1,,,,runs/ltl_top/fifth_route.rst
ltl_top,fourth route ECO repair trial at sign-off's extraction (no route),c23b4ce,ECO repair,-63.9,-696.6,5.0,,,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route ECO detailed route (stopped twice with DRT-1231),c23b4ce,ECO route (stopped),,,,,,,runs/ltl_top/fifth_route.rst
ltl_top,fifth route whole sign-off (names-only database),c23b4ce,sign-off (SIGNOFF OPEN),-50.8,-570.4,-28.5,,4,3758.5,runs/ltl_top/fifth_route.rst
ltl_top,sixth route global route (edge keep-outs; balance against the estimate's bias),c23b4ce,global route,-28.9,-168.1,-15.5,0,,,runs/ltl_top/sixth_route.rst
ltl_top,sixth route repair before detailed routing at a 25 ps hold margin (stopped after 20 minutes; 855 buffers for 3796 endpoints),c23b4ce,global route (stopped),-28.9,-118.8,,,,,runs/ltl_top/sixth_route.rst
ltl_top,sixth route repair before detailed routing (15 ps hold margin),c23b4ce,global route,-28.9,-118.8,8.1,,,,runs/ltl_top/sixth_route.rst
ltl_top,sixth route detailed route (twenty passes),c23b4ce,detailed route,,,,,4,,runs/ltl_top/sixth_route.rst
ltl_top,sixth route whole sign-off (names-only database; partition at 520 ps),c23b4ce,sign-off (SIGNOFF FAIL: slack electrical routing open; lvs drc pending rows stale; levels),-26.3,-193.9,-10.6,,1,3807.3,runs/ltl_top/sixth_route.rst
ltl_port,520 ps crossbar budget after the ECO (3 LVT swaps) and whole sign-off,c23b4ce,sign-off (electrical: 13 slew pins at FF),12.1,0,3.6,0,0,6277.5,runs/ltl_port/crossbar_budget.rst
ltl_port,"520 ps crossbar budget with the 20% slew margin, after the ECO (3 LVT swaps) and whole sign-off",c23b4ce,sign-off (SIGNOFF PASS),11.3,0,2.7,0,0,6281.0,runs/ltl_port/crossbar_budget.rst
ltl_top,sixth route ECO trial (repair at sign-off extraction with the final partition views; passes one at a time),c23b4ce,sign-off timing only (slack passes; 13 slew pins),1.9,0,2.5,,1,,runs/ltl_top/sixth_route.rst
ltl_top,seventh route before the ECO (final partition views; signoff --only timing on the renamed database),c23b4ce,sign-off timing only (slack and electrical open),-8.4,-8.4,-26.2,0,5,,runs/ltl_top/seventh_route.rst
ltl_top,seventh route ECO first round (slew split) and whole sign-off,c23b4ce,sign-off (SIGNOFF FAIL: one hold endpoint at FF; stale pending rows),13.9,0,-4.6,,0,3829.7,runs/ltl_top/seventh_route.rst
ltl_top,seventh route ECO second round (hold at sign-off extraction) and whole sign-off,c23b4ce,sign-off (SIGNOFF PASS),13.0,0,7.5,,0,3835.4,runs/ltl_top/seventh_route.rst
ltl_top,seventh route ECO third round (hold with the partition views 10% early) and whole sign-off,c23b4ce,sign-off (SIGNOFF PASS),14.0,0,7.6,,0,3866.9,runs/ltl_top/seventh_route.rst
ltl_top,seventh route ECO second round whole sign-off first try (read the pending file before its stale rows were removed; stopped),c23b4ce,sign-off (slack and electrical failed only on stale pending rows; stopped after 7 minutes),,,,,,,runs/ltl_top/seventh_route.rst
ltl_port,"520 ps crossbar budget with the slew margin, whole sign-off again with the bench of 21aad6e",c23b4ce,sign-off (SIGNOFF PASS),11.3,0,2.7,0,0,6281.0,runs/ltl_port/crossbar_budget.rst
ltl_top,seventh route after the third ECO round: signoff run --release (commit 078aa75),c23b4ce,release bars (SIGNOFF PASS: 30 checks),14.0,0,7.6,,0,3866.9,runs/ltl_top/seventh_route.rst
ltl_port,520 ps crossbar budget: signoff run --release (commit 078aa75),c23b4ce,release bars (SIGNOFF PASS: 28 checks),11.3,0,2.7,0,0,6281.0,runs/ltl_port/crossbar_budget.rst
ltl_port,first clean build (57ee7ed to 8462c39) and whole sign-off,c23b4ce,sign-off (SIGNOFF PASS; own check hold buffers 8.00% FAIL),10.9,0,2.0,0,0,6299.7,runs/clean_build.rst
ltl_port,delay cells freed for the tree's hold repair (trial from the first clean build's placement),c23b4ce,global route,18.8,0,5.4,0,,6277.7,runs/clean_build.rst
ltl_top,first clean build placement,c23b4ce,placement,-32.4,-344.0,,,,,runs/clean_build.rst
ltl_top,first clean build global route (before the detailed route session's repair),c23b4ce,global route,-45.1,-420.5,-12.4,0,,,runs/clean_build.rst
ltl_port,second clean build (9c70415) and whole sign-off,c23b4ce,sign-off (SIGNOFF FAIL: slew 0.5 ps over on 3 pins at FF; record against the earlier layout),9.1,0,1.8,0,0,6277.7,runs/clean_build.rst
ltl_port,second clean build continued at 0c379cc (ECO slew step) and whole sign-off with --record,c23b4ce,sign-off (SIGNOFF PASS: 26 checks and the record),9.1,0,1.8,0,0,6277.7,runs/clean_build.rst
ltl_top,second clean build placement (partition views of 0c379cc),c23b4ce,placement,-16.2,-26.2,,,,,runs/clean_build.rst
ltl_top,second clean build global route (before the detailed route session's repair),c23b4ce,global route,-40.5,-101.7,-11.0,0,,,runs/clean_build.rst
ltl_port,second clean build: ECO slew step on its routed database (signoff --only electrical and slack),c23b4ce,sign-off electrical and slack only (PASS),9.1,0,1.8,0,0,6277.7,runs/clean_build.rst
ltl_top,seventh route ECO first round with the constraints read after both corners' extraction (repair only; not adopted),c23b4ce,ECO repair (hold endpoint still -7.67 ps),0.0,0,-7.67,,,,runs/ltl_top/seventh_route.rst
ltl_port,link repairs first route (scan_en free in shift; sign-off stopped after slack),ac698c6,sign-off (slack: shift hold -23.7 ps at FF on 23 SE pins),29.4,0,-23.7,0,,,runs/link_repairs.rst
ltl_port,link repairs with the scan_en hold repair at the clock tree: whole sign-off with --record,ac698c6,sign-off (SIGNOFF PASS: 27 checks),27.6,0,4.9,0,0,6212.9,runs/link_repairs.rst
ltl_top,link repairs placement (partition views of a4c5c77),c23b4ce,placement,-61.3,-496.9,,,,,runs/link_repairs.rst
ltl_top,link repairs clock tree (after the stage's repair),c23b4ce,clock tree,-52.3,,2.75,,,,runs/link_repairs.rst
ltl_top,link repairs global route (before the detailed route session's repair),c23b4ce,global route,-19.6,-351.2,-8.33,0,,,runs/link_repairs.rst
ltl_port,epoch settle layout (settle after epoch reuse): whole sign-off with --record,d5fc05c,sign-off (SIGNOFF PASS: 27 checks),18.5,0,3.5,0,0,6242.7,runs/epoch_settle.rst
ltl_top,epoch settle placement (partition views of the epoch settle layout),c23b4ce,placement,-95.0,-1534.0,,,,,runs/epoch_settle.rst
ltl_top,epoch settle clock tree (after the stage's repair),c23b4ce,clock tree,-59.3,-346.3,10.0,,,,runs/epoch_settle.rst
ltl_top,epoch settle global route (before the detailed route session's repair),c23b4ce,global route,-57.6,-794.7,-5.43,0,,,runs/epoch_settle.rst
ltl_top,epoch settle before detailed routing (after the route stage's repair and legalization),c23b4ce,route stage repair,-6.15,-6.15,14.4,0,,,runs/epoch_settle.rst
ltl_port,epoch settle second build from an empty folder: whole sign-off with --record (same figures),d5fc05c,sign-off (SIGNOFF PASS: 27 checks),18.5,0,3.5,0,0,6242.7,runs/epoch_settle.rst
ltl_top,epoch settle second build before detailed routing (same figures as the first at every stage),c23b4ce,route stage repair,-6.15,-6.15,14.4,0,,,runs/epoch_settle.rst
ltl_top,epoch settle second build detailed route (twenty passes at twelve threads),c23b4ce,detailed route,,,,,6,,runs/epoch_settle.rst
ltl_top,epoch settle second build ECO first round repair at sign-off's extraction (route stopped with DRT-1231),c23b4ce,ECO repair,0.0,0,5.09,,,,runs/epoch_settle.rst
ltl_port,epoch settle third build from an empty folder: whole sign-off with --record (same figures),d5fc05c,sign-off (SIGNOFF PASS: 26 checks passed),18.5,0,3.5,0,0,6242.7,runs/epoch_settle.rst
ltl_top,epoch settle third build ECO first round (DRT-1231 retry: second try routed; flow report),c23b4ce,ECO round 1,8.35,,5.09,,5,,runs/epoch_settle.rst
ltl_top,epoch settle third build ECO second round (views 10% early; 274 hold buffers; flow report),c23b4ce,ECO round 2,10.0,0,8.01,,2,,runs/epoch_settle.rst
ltl_top,epoch settle third build whole sign-off with --record on 093d477 (routing lvs drc electrical sdc fail),c23b4ce,sign-off (SIGNOFF FAIL: 24 passed 5 failed),8.6,0,3.2,0,2,3863.7,runs/epoch_settle.rst
ltl_port,epoch settle fourth build from an empty folder: whole sign-off with --record on df6f908 (same figures),d5fc05c,sign-off (SIGNOFF PASS: 26 checks passed),18.5,0,3.5,0,0,6242.7,runs/epoch_settle.rst
ltl_top,epoch settle fourth build flow final report (same as the third build),c23b4ce,final,-78.5,-4225.8,,,,,runs/epoch_settle.rst
ltl_top,epoch settle fourth build routed before the ECO: signoff --only sdc (port 0 shift transmit windows against core_clk's mean 0.3995 ns; tool row; own-port-windows 0 of 4827 short),c23b4ce,sdc only (SIGNOFF FAIL: sdc 34 of 36 items),,,,,,,runs/epoch_settle.rst
ltl_top,epoch settle fourth build ECO second round on df6f908 (stopped in its second slew repair: RSZ-0074 on _09213_),c23b4ce,ECO round 2 (failed),,,,,,,runs/epoch_settle.rst
ltl_top,epoch settle fourth build hold round alone with 6e1a877 (274 hold buffers; 160 buffers on 86 nets for slew; no pin within 5% of the limit; not routed),c23b4ce,ECO round 2 repair only,8.35,,8.01,,,,runs/epoch_settle.rst
ltl_port,NAK on UP layout from an empty folder: whole sign-off with --record on 23ee5d0,cd8b624,sign-off (SIGNOFF PASS: 26 checks passed),8.9,0,2.4,0,0,6268.9,runs/nak_up.rst
ltl_top,NAK on UP top after its ECO: whole sign-off with --record on 9ccd52b (electrical slew 1 pin at FF and sdc tool rows open),c23b4ce,sign-off (SIGNOFF OPEN: 26 checks passed),5.95,0,3.53,0,0,3928.8,runs/nak_up.rst
ltl_top,NAK on UP top flow final report (flow's own extraction; 6 route violations at the partitions' edges),c23b4ce,final,-81.9,-6065.3,,0,6,,runs/nak_up.rst
ltl_top,NAK on UP top routed before the ECO: signoff --only sdc (port 0 shift transmit windows against core_clk's mean 0.4146 ns; tool rows),c23b4ce,sdc only (SIGNOFF PARTIAL: sdc 34 of 36 items),,,,,,,runs/nak_up.rst
