Run,Commit,Stage reached,WNS (ps),TNS (ps),Hold WNS (ps),GR overflow,DRC,Cell area (um2),Utilization,Record
1,ce1c37f,placement,-102.6,-723.7,not taken,not routed,not routed,not taken,not taken,placement_first.rst
2,ce1c37f,placement,-101.5,-579.8,-13.9,not routed,not routed,7692,47.3%,placement_first.rst
3,5b381d7,placement,-4.4,-7.8,-14.8,not routed,not routed,7653,51.8%,placement_first.rst
4,2b2f851,placement,0.2,0.0,-13.3,not routed,not routed,6665,47.0%,placement_first.rst
5,c2c3cdf,placement,-9.6,-54.3,-14.8,not routed,not routed,6649,51.9%,placement_first.rst
6,0f64723,GDS,-28.5,-36.4,7.3,0,0,7399,56.4%,route_first.rst
7,578dd29 (gates only),global route,-47.4,-71.3,15.0,0,not routed,7377,56.3%,route_first.rst
8,578dd29,global route,-47.9,-72.4,15.0,0,not routed,7350,56.2%,route_first.rst
9,9b2b8ec,GDS,5.3,0.0,8.0,0,0,7340,56.1%,route_second.rst
10,not committed (ECO script on run 9),ECO detailed route (stopped),not taken,not taken,not taken,not routed,431555 markers at 30% (stopped),not taken,not taken,route_second.rst
11,99f3bfc with SLEW_MARGIN=20 on the command line,global route,0.2,0.0,15.0,0,not routed,not taken,not taken,route_second.rst
12,eb522c0 to 9cde7bd (stopped and restarted),detailed route (stopped at 20%),-0.6 (global route),not taken,10.5 (global route),0,not routed,not taken,52.2%,closure.rst
13,9cde7bd,GDS,-5.2,-5.2,7.6,0,0,7360,56.4%,closure.rst
13 after ECO,9cde7bd with the ECO list of 6a84988,GDS,8.6,0.0,7.2,0,0,7361,56.4%,closure.rst
14,4ffd709 (clean clone; flow 9cde7bd and ECO list 6a84988 unchanged),GDS after the ECO,8.6,0.0,7.2,0,0,7361,56.4%,closure.rst
15,c4e7253 (clean clone; release 1.0 rebuilt with run 14's checksums),GDS after the ECO,8.6,0.0,7.2,0,0,7361,56.4%,eco1.rst
15 ECO 1,c4e7253 (ECO 1 on run 15's release 1.0 database),GDS after ECO 1,9.5,0.0,7.2,incremental route only,0,7361,56.4%,eco1.rst
16,working tree of 42d5d5e (release 1.2 gating),GDS (sign-off failed electrical and clocks; own skew 82.0),1.2,0.0,10.2,0,sign-off drc passed,not kept,not kept,release12.rst
17,d7a58ef (clean clone),detailed route (stopped),not taken,not taken,not taken,not kept,not routed,not kept,not kept,release12.rst
18,163efd0 (clean clone),GDS (sign-off failed electrical; own skew 83.5),15.1,0.0,6.5,0,0,not kept,not kept,release12.rst
19,1e69c2b (clean clone),GDS (sign-off failed electrical),8.0,0.0,7.5,0,0,not kept,not kept,release12.rst
20,f0a2dd8 (clean clone),detailed route (ended by the machine's replacement),not taken,not taken,not taken,0,not routed,not kept,not kept,release12.rst
21,dfa7c50 (clean clone),GDS (SIGNOFF PASS; pins moved from release 1.1's),9.3,0.0,6.2,0,0,7354,56.3%,release12.rst
22,1f87c09 (clean clone; pins fixed at release 1.0's),GDS (SIGNOFF PASS; release 1.2),17.5,0.0,8.8,0,0,7381,56.5%,release12.rst
23,dfa29bb (clean clone),detailed route (stopped: the bench cases were ready and change no input of the layout),0.7 (tree),0.0,11.7 (tree),0,not routed,not kept,not kept,release13.rst
24,c1efcdf (clean clone),GDS (SIGNOFF PASS; own skew check failed at 91.8 ps),17.1,0.0,7.6,0,0,7376.2,56.4%,release13.rst
25,d4a77eb (clean clone; eco_clock),GDS (SIGNOFF PASS; every own check passed; FF hold 3.3 ps),16.9,0.0,3.3,0,0,7376.2,56.4%,release13.rst
26,a325d97 (clean clone; eco_clock and 27 delay cells),GDS (SIGNOFF PASS; release 1.3),16.6,0.0,9.6,0,0,7377.7,56.4%,release13.rst
27,8a37ab7 (clean clone; empty ECO list),GDS (SIGNOFF FAIL: setup -7.5 ps at SS into the mask_tready register; own skew check failed at 94.0 ps),-7.5,-7.5,8.5,0,0,7376.1,56.4%,release14.rst
28,60abb1f (clean clone; eco_clock twice and one clock buffer),GDS (SIGNOFF PASS; every own check passed; release 1.4),10.6,0.0,3.6,0,0,7376.2,56.4%,release14.rst
29,f4d1c35 (clean clone; the short-reset part of core_reset; RTL and flow as 60abb1f),GDS (SIGNOFF PASS; every own check passed; release 1.4 repeated),10.6,0.0,3.6,0,0,7376.2,56.4%,reset_pulses.rst
