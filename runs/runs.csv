run,rtl,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,record
standin-grid,uncommitted tree,stand-in,power grid,,,,,,,power_grid_m8.rst
standin-1,uncommitted tree,stand-in,placement,15.9,0.0,8.8,,,55455,scan_chain_coverage.rst
standin-2,uncommitted tree,stand-in,placement,22.7,0.0,28.4,,,,port_budgets_early.rst
rtl-1,2a8c237,rtl,placement,8.4,0.0,9.4,,,,threshold_mix.rst
rtl-2,uncommitted tree,rtl,placement,0.3,0.0,9.5,,,59177,threshold_mix.rst
rtl-3,uncommitted tree,rtl,placement,12.3,0.0,5.8,,,59341,threshold_mix.rst
rtl-4,uncommitted tree,rtl,placement,-23.1,-23.1,5.8,0,,59403,supply_drop.rst
rtl-5,uncommitted tree,rtl,placement,0.8,0.0,6.0,,,59536,
rtl-6,09fe066,rtl,placement,21.1,0.0,5.7,,,59658,
rtl-7,09fe066,rtl,placement,21.2,0.0,5.8,,,59727,placement.rst
route-1,f7ebef3,rtl,whole sign-off,5.6,0.0,4.7,0,8,,signoff_first.rst
route-2,285edc4,rtl,ECO (router's extraction),-5.4,-20.4,7.5,0,0,,clock_tree.rst
rtl-8,uncommitted tree,rtl,placement,24.9,0.0,5.8,,,59860,read_cones_and_rails.rst
rtl-9,uncommitted tree,rtl,routed,1.6,0.0,9.7,0,8512,,signoff_first.rst
rtl-10,uncommitted tree,rtl,global route,-5.0,-14.8,8.3,0,,,clock_tree.rst
route-3,d7853bf,rtl,ECO (router's extraction),-0.5,-0.5,7.2,0,0,,eco_useful_skew.rst
route-4,uncommitted tree,rtl,ECO (router's extraction),-13.4,-39.6,7.2,0,0,,eco_useful_skew.rst
route-5,dc8795d,rtl,ECO (router's extraction),0.1,0.0,7.7,0,0,,eco_useful_skew.rst
route-6,a503487,rtl,whole sign-off (PASS),5.7,0.0,7.5,0,0,15291,signoff_final.rst
route-7,uncommitted tree,rtl,ECO (router's extraction),2.6,0.0,7.2,0,0,,eco_useful_skew.rst
route-8,678f3e7,rtl,ECO (router's extraction),1.5,0.0,7.3,0,0,,eco_useful_skew.rst
route-9,678f3e7,rtl,whole sign-off (stopped at 22 checks passed),6.2,0.0,7.2,0,0,,signoff_final.rst
route-10,854c73d,rtl,ECO (router's extraction),1.5,0.0,7.3,0,0,,clock_tree_branches.rst
route-11,854c73d + late branches moved up (uncommitted),rtl,ECO (router's extraction),8.1,0.0,6.9,0,0,,clock_tree_branches.rst
route-12,854c73d + scan restitch first trial (uncommitted),rtl,ECO (router's extraction),-5.1,,6.6,0,0,,cell_accounting.rst
route-13,854c73d + scan restitch second trial (uncommitted),rtl,ECO (router's extraction),7.9,0.0,7.4,0,0,,cell_accounting.rst
route-14,14169da (branch trial/scan-restitch),rtl,ECO (router's extraction),3.8,0.0,7.0,0,0,,cell_accounting.rst
route-15,854c73d,rtl,whole sign-off from a clean clone (PASS),6.2,0.0,7.2,0,0,15360,signoff_final.rst
release-1,854c73d (clone at 7d06f8b),rtl,release sign-off (21 checks passed; not ended),,,,,,,release.rst
release-2,854c73d (clean clone at 71a16a7),rtl,release sign-off from a clean clone (PASS),6.2,0.0,7.2,0,0,15360,release.rst
route-16,204bac9,rtl,whole sign-off from a clean clone (PASS),8.5,0.0,3.2,0,0,14167,signoff_final.rst
release-3,204bac9 (clean clone at 8cc3f3f),rtl,release sign-off from a clean clone (PASS),8.5,0.0,3.2,0,0,14167,release.rst
route-17,8dd1e76,rtl,whole sign-off from a clean clone (stopped after 30 min: the netlist reader refused the macro taps named as their nets; 7 checks erred),,,,,,,signoff_final.rst
route-18,8f1cc27,rtl,whole sign-off from a clean clone (PASS),10.4,0.0,3.7,0,0,14160,signoff_final.rst
release-4,8f1cc27 (clean clone at 4b0a9eb),rtl,release sign-off from a clean clone (PASS),10.4,0.0,3.7,0,0,14160,release.rst
trial-12a,6cc7664,rtl,ECO with the spares and the flow of 1.1 (core_clk spread 84.0 ps after the ECO),4.3,0.0,5.6,0,0,,clock_tree_branches.rst
trial-12b,uncommitted tree,rtl,ECO without the spares (spread 84.5 ps),4.0,0.0,5.0,0,0,,clock_tree_branches.rst
trial-12c,uncommitted tree,rtl,ECO with the clock gates centred (spread 51.3 ps),0.0,0.0,2.9,0,0,,clock_tree_branches.rst
route-19,41a029c (clean clone at 5ece50f),rtl,whole sign-off from a clean clone (PASS),5.6,0.0,3.5,0,0,14192,signoff_final.rst
drc-12-1,41a029c,rtl,sign-off DRC draw seed 1 (PASS),,,,,0,,drc_draws.rst
drc-12-2,41a029c,rtl,sign-off DRC draw seed 2 (PASS),,,,,0,,drc_draws.rst
drc-12-3,41a029c,rtl,sign-off DRC draw seed 3 (PASS),,,,,0,,drc_draws.rst
drc-12-4,41a029c,rtl,sign-off DRC draw seed 4 (PASS),,,,,0,,drc_draws.rst
release-5,41a029c (clean clone at d0bed67),rtl,release sign-off from a clean clone (PASS),5.6,0.0,3.5,0,0,14192,release.rst
route-20-stopped,8d29b2c (clean clone),rtl,whole sign-off from a clean clone (FAIL slack; stopped),-0.3,,,0,0,,port_faults.rst
route-20,41dd3b8 (clean clone),rtl,whole sign-off from a clean clone (FAIL ir),8.8,0.0,2.9,0,0,14180,signoff_final.rst
ir-13-1,41dd3b8 (uncommitted tree),rtl,routed ECO on the router's extraction (tap siting at every stage; dropped),-10.1,,-1.9,,0,,tap_drop.rst
ir-13-2,41dd3b8 (uncommitted tree),rtl,sign-off ir check alone (FAIL 2.09% VDD),0.7,,2.9,,0,,tap_drop.rst
ir-13-3,813de6b (uncommitted tree),rtl,sign-off ir and slack checks alone (PASS),5.5,,4.0,,0,,tap_drop.rst
ir-13-4,813de6b (uncommitted tree),rtl,routed ECO on the router's extraction (late repair margin grown; dropped),-0.1,,5.3,,0,,tap_drop.rst
ir-13-5,b972929 (uncommitted tree),rtl,routed ECO on the router's extraction (threshold swap),3.5,0.0,5.3,,0,,tap_drop.rst
route-21,b972929 (clean clone),rtl,whole sign-off from a clean clone (PASS),9.3,0.0,4.0,0,0,14184,signoff_final.rst
drc-13-1,b972929 (CI clone),rtl,sign-off DRC draw seed 1 (PASS),,,,,0,,drc_draws.rst
drc-13-2,b972929 (CI clone),rtl,sign-off DRC draw seed 2 (PASS),,,,,0,,drc_draws.rst
drc-13-3,b972929 (CI clone),rtl,sign-off DRC draw seed 3 (PASS),,,,,0,,drc_draws.rst
ramp-1,bbbe110 (model/ramp_levels.py),model,ramp error over every integer level 1500 to 4000 at 20 and 320 MHz and 1 to 8 LTF (worst 21 LSB at 6 LTF),,,,,,,../model/README.rst
tree-14-1,14153f2 + taps moved not chained and priced on their wires (uncommitted),rtl,ECO (router's extraction; core_clk spread 69.7 / 149.2 ps),,,,0,0,,clock_tree_branches.rst
tree-14-2,uncommitted tree,rtl,ECO (spread 71.0 / 122.6 ps),,,,0,0,,clock_tree_branches.rst
tree-14-3,uncommitted tree,rtl,ECO (spread 64.2 / 66.5 ps),-0.2,,5.1,0,0,,clock_tree_branches.rst
tree-14-4,uncommitted tree,rtl,ECO (spread 66.9 / 53.2 ps),5.6,,5.1,0,0,,clock_tree_branches.rst
tree-14-5,uncommitted tree,rtl,ECO (spread 47.4 / 64.6 ps),1.9,,5.1,0,0,,clock_tree_branches.rst
tree-14-6,uncommitted tree,rtl,ECO (spread 47.4 / 52.3 ps),1.9,,5.7,0,0,,clock_tree_branches.rst
tree-14-7,uncommitted tree,rtl,ECO (spread 47.2 / 48.8 ps),-5.4,,5.1,0,0,,clock_tree_branches.rst
tree-14-8,uncommitted tree (flow of 24a04f3),rtl,ECO (spread 48.4 / 51.0 ps),3.1,,5.1,0,0,,clock_tree_branches.rst
tree-14-9,uncommitted tree,rtl,ECO (spread 96.0 / 89.4 ps; not kept),0.7,,-0.9,0,0,,clock_tree_branches.rst
route-22,24a04f3 (clean clone),rtl,whole sign-off from a clean clone (FAIL electrical: one clock slew pin; reverted),8.2,0.0,3.1,0,0,14161,clock_tree_branches.rst
tree-15-1,2f46686 + flow of 24a04f3 + tap wire bound 130 um (uncommitted),rtl,ECO (spread 123.6 / 124.1 ps; not kept),,,,0,,,clock_tree_branches.rst
tree-15-2,uncommitted tree (bound 170 um; 6 threads),rtl,ECO (spread 122.2 / 144.4 ps; not kept),,,,0,,,clock_tree_branches.rst
tree-15-3,uncommitted tree (relays from 130 um),rtl,ECO (spread 41.7 / 51.6 ps),,,,0,,,clock_tree_branches.rst
tree-15-4,uncommitted tree (relays from 160 um; 6 threads),rtl,ECO (spread 66.6 / 74.8 ps; not kept),0.0,,5.3,0,0,,clock_tree_branches.rst
tree-15-5,uncommitted tree,rtl,ECO (spread 44.2 / 44.6 ps),-1.0,,5.3,0,0,,clock_tree_branches.rst
tree-15-6,uncommitted tree,rtl,ECO (spread 44.2 / 44.6 ps; not kept),-3.7,,5.3,0,0,,clock_tree_branches.rst
tree-15-7,uncommitted tree,rtl,ECO (spread 44.2 / 51.1 ps; not kept),-1.1,,5.1,0,0,,clock_tree_branches.rst
tree-15-8,uncommitted tree,rtl,ECO (spread 44.2 / 44.6 ps),-1.0,,5.3,0,0,,clock_tree_branches.rst
tree-15-9,uncommitted tree (flow of 8612d78),rtl,ECO (spread 44.2 / 48.9 ps),1.6,,5.3,0,0,,clock_tree_branches.rst
tree-15-10,uncommitted tree (6 threads; not kept),rtl,ECO (spread 44.2 / 44.6 ps),-1.0,,5.3,0,0,,clock_tree_branches.rst
route-23,8612d78 (clean clone),rtl,whole sign-off from a clean clone (PASS),3.1,0.0,3.9,0,0,14158,signoff_final.rst
release-6,8612d78 (clean clone at bd20bd4),rtl,release sign-off from a clean clone (PASS),3.1,0.0,3.9,0,0,14158,release.rst
