run,commit,variant,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,record
place-1,aa54056,base,detailed placement,-566.3,-2639.0,-9.8,not run,not run,118802,,runs/place-1.rst
place-2,396d1fb,r2,detailed placement,-856.3,-2499.9,-8.9,not run,not run,123079,33595,runs/place-2.rst
place-3,7535771,base (clean clone),detailed placement,-364.3,-1108.5,-9.3,not run,not run,127878,34098,runs/place-3.rst
place-4,aaf6914,base (worktree),detailed placement,-396.5,-604.2,-8.9,not run,not run,125264,,runs/place-4.rst
place-5,ec75b2f,base (worktree),detailed placement,-300.4,-191.2,-9.2,not run,not run,123466,,runs/place-5.rst
route-1,7535771,base,global route (stopped),-449.2,-1436.7,-184.8,80 gcells,not run,,,runs/route-1.rst
place-6,7a8b274,base (worktree),detailed placement,-248.3,-145.4,-9.3,not run,not run,124703,,runs/place-6.rst
route-2,ec75b2f,base (worktree),global route,-167.4,-240.5,-69.2,0,not run,,,runs/route-2.rst
place-7,e50e6b6,base (worktree),detailed placement,-12.5,-0.02,-9.3,not run,not run,119496,,runs/place-7.rst
freeze-1,c3812a9,base (worktree),floorplan,,,,not run,not run,107602,31140,runs/rtl-freeze.rst
route-3,7a8b274,base and norep (worktree),detailed route (stopped),-393.6,-190.7,-386.4,0,not run,,,runs/route-3.rst
place-8,9314caa (RTL c3812a9),base (worktree),detailed placement,-51.5,-1.09,-10.1,not run,not run,119325,31140,runs/place-8.rst
route-5,9314caa (RTL c3812a9),base (worktree),global route (GRT-0229 at set-up),,,-113.6,not run,not run,,,runs/route-5.rst
route-4,e50e6b6,base (worktree),GDS and whole sign-off (first routing pass),-531.6,-131.0,-304.3,0,"70,170 router violations; 2,846 LVS shorts",140477,,runs/route-4.rst
place-9,eaf46ac,base (worktree),detailed placement,-295.0,-97.58,,not run,not run,,,runs/place-9.rst
place-10,4f5bdfc,base (worktree),global route,-61.4,-0.91,-8.4,0,not run,,,runs/place-10.rst
place-11,61db630,base (worktree),global route,-63.3,-0.94,-96.7 (after the tree),0,not run,,,runs/place-11.rst
synth-1,123b92d,base (worktree),synthesis,,,,not run,not run,108183,31153,runs/synth-1.rst
views-1,9b79884,route-4 copy (RTL e50e6b6),hand-off views and their read-back,-531.6,,-304.2,,,,,runs/views-1.rst
place-12,8d02667,base (worktree),tree (global route stopped),-61.0,-31.2,-140.1 (after the tree),not converged (stopped in round 23),not run,119870,,runs/place-12.rst
route-6,201078a,leaf (worktree),global route (stopped),-86.0,-28.7,+10.0 (after the tree),178 gcells after 20 rounds (stopped),not run,,,runs/route-6.rst
route-7,50eae57,base (worktree; placement of route-6's probe),detailed route (first pass),-40.0,-30.4,+10.0 (after the tree),0 after 11 rounds,76435 router violations after the first pass,,,runs/route-7.rst
place-13,38946fd with the grid of 93e62ef (tree and global route of e199f97),base (worktree),global route,-69.3,,+10.0 (after the tree),0 after 13 rounds,not run,119730,,runs/place-13.rst
place-14,38946fd with the grid of 93e62ef and M5 every 5.4 um,base (worktree),placement and drop estimate,,,,,not run,,,runs/place-13.rst
views-2,52523e2,route-4 copy (RTL e50e6b6),hand-off views and their read-back (passed),,,,,,,,runs/views-2.rst
ci-1,e2636bc,clean clone,CI (37 min 5 s on a loaded machine),,,,,,,,runs/ci-1.rst
route-8,e199f97,base (worktree; global-routed database of place-13),detailed route (first pass),,,,0 after 13 rounds,80793 router violations after the first pass,,,runs/route-8.rst
route-9,e199f97 with the scripts of 3494d86,base (worktree; route-8's first-pass database),detailed route (restart and the schedule's second pass),,,,,16526 router violations after the second pass,,,runs/route-9.rst
route-10,e199f97 with the scripts of 3e6bcd5,base (worktree; route-9's database),detailed route (restart and the schedule's fourth and fifth passes),,,,,412 router violations after the fifth pass,,,runs/route-10.rst
eco-1,e199f97 with the scripts of 10c8b8a,eco (worktree; route-10's database),eco repairs (stage's own timing from route-10's SPEF); global routing of the changed nets not ended,-229.1,-10.8,-26.7,,,,,runs/eco-1.rst
eco-2,e199f97 with the scripts of ff9fd35,eco (worktree; route-10's database),eco repairs and bounded global routing of the changed nets; router restart stopped at 30% with 2.6 million violations,-229.1,-10.8,-26.7,congestion left (not counted),"2,619,994 router violations at 30% of the restart pass",,,runs/eco-2.rst
route-11,e199f97 with the scripts of 7fe45db,base (work folder of its own; route-8's tree),global route (no repair; estimate from its routes),-112.2,-25.9,-64.5,none,not run,,,runs/route-11.rst
route-12,e199f97 with the scripts of e2a2e08,base (work folder of its own; route-8's tree),detailed route to no router marker; fill; final report; GDS; whole sign-off run,-77.6,-10.8,-35.4,none,0 router violations after eight passes (1 h 48 min on 14 threads),134708,,runs/route-12.rst
eco-3,e199f97 with the scripts of e2a2e08,base (route-12's work folder and routed database),eco repairs (stage's own timing from route-12's SPEF); routing restart stopped at 20%,-48.9,-0.5,10.0 (with its margin),,not run,,,runs/eco-3.rst
eco-4,e199f97 with the scripts of 16655b7,eco (route-12's work folder and routed database),eco repairs; detailed route of the changed nets to no router marker; fill; final report; GDS; whole sign-off run,-145.6,-6.2,-10.3,none (changed nets only),0 router markers after the restart and five passes (73 min on 14 threads),138658,,runs/eco-4.rst
ci-2,39c8e6d,clean clone,CI (18 min 51 s beside a global routing run on 8 threads),,,,,,,,runs/ci-2.rst
route-13,e9e8e93,base and eco (empty build),the flow to GDS with the eco stage; whole sign-off run (fail: shift-mode items not yet listed),-145.6,-6.6,-10.3,none,0 router markers (route 56 min 37 s; eco stage's routing as eco-4),138658,20737,runs/route-13.rst
views-4,75e54f4,route-13 final database,hand-off views and their read-back (passed),,,,,,,,runs/route-13.rst
route-14,1b0231f (tree stage) and d369cbe (from global routing; the same flow scripts),base and eco (route-13's placed database; work folder of its own),the flow from the tree to GDS with the eco stage; whole sign-off run (fail: seven open items no longer missed) and again with them removed,-126.8,-4.4,2.6,none,0 router markers (route 59 min 54 s; eco stage's routing to 0),144559,21213,runs/route-14.rst
views-5,9379ea1,route-14 final database,hand-off views and their read-back (passed),,,,,,,,runs/route-14.rst
mend-1,7308c7d,mend (route-14's eco database; work folder of its own),stopped during the round (halving wide leaves sped up lane 0's macro clocks: -91.8 ps at their address pins in the timer),,,,,,,,runs/mend-4.rst
mend-2,0b8f246,mend (route-14's eco database; work folder of its own),the mend round to GDS; whole sign-off run (fail: hold -0.1 ps at FF),-57.9,-3.4,-0.1,none,0 router markers (mend round's routing),141576,21003,runs/mend-4.rst
mend-3,bc74b72,mend (route-14's eco database; work folder of its own),the mend round to GDS; whole sign-off run (fail: the TT slew rows no longer missed),-104.7,-4.35,2.8,none,0 router markers (mend round's routing),141608,21004,runs/mend-4.rst
mend-4,2901da0,mend (route-14's eco database; then build/flow's mend results),the mend round to GDS in 58 min; whole sign-off run (open: slack; clocks; electrical),-58.5,-4.27,1.3,none,0 router markers (mend round's routing),141563,21000,runs/mend-4.rst
views-6,2901da0,mend-4 final database,hand-off views and their read-back (passed),,,,,,,,runs/mend-4.rst
mend-5,34531ed,mend (the eco stage rebuilt from an empty build at 71e9778 with route-14's figures),the mend round to GDS in 55 min; not the layout that the flow builds (3c5d804 returns to 2901da0's round),-103.3,-5.11,2.3,none,0 router markers (mend round's routing),,,runs/mend-5.rst
mend-6,c3674a7,mend (the eco stage rebuilt from an empty build at bef5ea3 with route-14's figures),"the mend round's edits: 11,875 hold buffers out, the round's timer at -59.1 ps of setup; its routing had not finished when recorded",,,,,,,,runs/mend-6.rst
