run,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells
01_trial_place edge taps 2 (placement),place,46.8,0.0,,,,,39976
01_trial_place edge taps 4 (placement),place,47.7,0.0,,,,,44483
03_clock_tree scan_en free,cts,-1694.2,-15513832.9,,,,7394.7,
03_clock_tree false path from scan_en,cts,30.1,0.0,10.0,,,7545.6,
04_macro_pin_access planned floorplan,route,,,,0,315,,
04_macro_pin_access hist1 at 97.2 um,route,,,,0,322,,
04_macro_pin_access M5 keepout,final,26.6,0.0,9.8,0,0,7596.6,
05_port_buffers sign-off before,final,35.3,0.0,9.1,0,0,7596.6,
05_port_buffers sign-off after,final,27.9,0.0,8.1,0,0,7608.6,
03_clock_tree feed chosen by arrival (sign-off),final,31.6,0.0,10.2,0,0,7581.0,47537
06_vt_recovery before (sign-off),final,33.3,0.0,8.9,0,0,7657.8,48146
06_vt_recovery after (sign-off),final,13.5,0.0,8.9,0,0,7657.8,48146
07_power_grid before: mesh 21.6 um (sign-off; ir failed),final,31.6,0.0,10.2,0,0,7581.0,47537
07_power_grid after: mesh 7.2 um and macro M5 straps (sign-off; ir passed),final,14.1,0.0,10.0,0,0,7669.6,48179
08_first_signoff (sign-off; ir failed),final,31.6,0.0,10.2,0,0,7581.0,47537
09_signoff_pass run two (sign-off; ir rows stale),final,14.1,0.0,10.0,0,0,7669.6,48179
09_signoff_pass run three (sign-off PASS),final,13.9,0.0,10.6,0,0,7655.6,48010
11_release commit 6ed6760 (sign-off PASS with --release),final,13.9,0.0,10.6,0,0,7655.6,48010
12_release_1_1_eco commit 993baa1 (ECO; sign-off OPEN: equiv a fault of the tool),final,13.9,0.0,10.6,0,0,7669.9,48169
13_metastable_synchronizers commit 39cff3c (ECO again for E-10; sign-off OPEN: equiv a fault of the tool),final,13.9,0.0,10.6,0,0,7670.1,48173
14_clock_drift commit 6cc1824 (clean rebuild; ECO layout equal to 13's; sign-off OPEN: equiv a fault of the tool),final,13.9,0.0,10.6,0,0,7670.1,48173
15_1g25_grade flat synthesis placed at 800 ps (trial; not routed),place,33.4,0.0,,,,7591.5,47356
15_1g25_grade first placement at 800 ps (synthesis by units),place,24.1,0.0,,,,7543.0,47395
15_1g25_grade first layout (flow; clock check 41.6 ps failed),final,10.0,0.0,10.2,0,0,,
15_1g25_grade sink slew 30 ps (flow; clock check 29.2 ps),final,10.0,0.0,9.0,0,0,,52765
15_1g25_grade clean run of 0f4760c (sign-off PASS),final,13.6,0.0,8.0,0,0,8193.3,52765
16_release_2_1_eco first change (nearest spares; setup missed),final,-42.0,-42.0,9.1,0,0,8193.3,52765
16_release_2_1_eco gates pinned by cluster (flow),final,8.5,0.0,9.1,0,0,8193.3,52765
16_release_2_1_eco drawn change (flow; sign-off PASS at +13.1 ps),final,5.8,0.0,9.0,0,0,8193.3,52765
16_release_2_1_eco clean run of f913e9b (sign-off PASS),final,13.1,0.0,8.0,0,0,8193.3,52765
17_release_2_2_power A gate drives the pin alone (sign-off electrical FAIL; 383 ps of clock slew at SS),final,,,,0,0,,53672
17_release_2_2_power B gate then the pin buffer (sign-off PASS; standard cells 0.34 mW over release 2.1),final,13.2,0.0,10.8,0,0,,53672
17_release_2_2_power C repair keeps the logic (sign-off PASS; 75.20 mW),final,13.0,0.0,10.0,0,0,7911.5,50267
17_release_2_2_power clean run of 96403c2 (sign-off PASS),final,13.0,0.0,10.0,0,0,7911.5,50267
18_release_2_2_handshake first mend 433105a (sign-off slack PASS),final,10.8,0.0,9.5,0,0,,
18_release_2_2_handshake histories 5195ccf clean run (sign-off PASS; own clock_tree FAIL 52.9 ps),final,7.3,0.0,9.3,0,0,,
18_release_2_2_handshake tapped gate feeds 257e97e clean run (sign-off PASS),final,7.8,0.0,6.7,0,0,7930.1,50612
19_release_2_2_drain_end layout of 53241b1 (flow's own reading after route),final,10.0,0.0,5.8,0,0,,
19_release_2_2_drain_end clean run of 53241b1 (sign-off PASS; release run PASS),final,12.9,0.0,7.9,0,0,7954.8,50660
