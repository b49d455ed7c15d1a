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
