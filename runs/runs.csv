run,level,stage,timing,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
s01,wse_slice,synthesis,estimate,7,0,,,,23324,78452,s01_slice_first_synthesis.rst
s02,wse_slice,placement,scan_en free,-54.9,-801.2,-11.2,,,25821,,s02_slice_first_placement.rst
s03,wse_slice,placement,scan_en free,26.3,0.0,-6.2,,,25821,82498,s02_slice_first_placement.rst
t01,wse,synthesis,estimate,0,0,,,,118948,41508,t01_top_first_synthesis.rst
t02,wse,placement,scan_en free,-293.8,-214105.2,-5.4,,,205508,,t02_top_placement_regions.rst
t03,wse,placement,scan_en free,-3063.0,-6425059.6,1.0,,,,,t02_top_placement_regions.rst
t04,wse,placement,functional,-61.2,-719.4,-11.1,,,,,t02_top_placement_regions.rst
t05,wse,global route,functional,-12.8,-111.5,-10.7,259427,,,70044,t05_top_crossing.rst
t06,wse,global route,functional,-143.3,-22781.6,-11.4,575764,,,,t05_top_crossing.rst
t07,wse,global route,functional,-96.2,-5258.7,-4.1,247044,,,,t05_top_crossing.rst
t08,wse,global route,functional,-36.4,-446.0,-7.7,122858,,,72132,t05_top_crossing.rst
s04,wse_slice,placement,functional,24.0,0.0,-6.7,,,25822,82515,s02_slice_first_placement.rst
s05,wse_slice,placement,functional,16.1,0.0,,,,25822,82696,s02_slice_first_placement.rst
t09,wse,global route,functional,-129.9,-2613.2,-9.7,117925,,,70299,t05_top_crossing.rst
t10,wse,global route,functional,-100.0,-1386.6,,129380,,204783,68838,t05_top_crossing.rst
s06,wse_slice,routed,sign-off,18.4,0.0,7.9,0,0,,90652,s06_slice_clock_tree_route.rst
s07,wse_slice,routed,sign-off,12.3,0.0,8.5,0,0,26650,91142,s06_slice_clock_tree_route.rst
t11,wse,global route,functional,-285.9,-168684.9,,23464,,,,t11_top_band.rst
t12,wse,global route,functional,-338.5,-124997.0,,15011,,,,t11_top_band.rst
t13,wse,global route,functional,-173.6,-144972.5,,12365,,,,t11_top_band.rst
t14,wse,global route,functional,-82.3,-7911.1,,12010,,,,t11_top_band.rst
t16,wse,global route,functional,-147.4,-26880.7,,13475,,,,t11_top_band.rst
t17,wse,placement,functional,-18.5,-90.0,-8.2,,,,75116,t11_top_band.rst
t17,wse,global route,functional,-66.2,-10177.3,,13101,,,75116,t11_top_band.rst
t18,wse,placement,functional,-16.6,-75.0,,,,,,t11_top_band.rst
t18,wse,global route,functional,-82.1,-9044.8,,13009,,,,t11_top_band.rst
s08,wse_slice,sign-off,sign-off,12.3,0.0,8.5,0,0,26650,91142,s08_slice_full_signoff.rst
s09,wse_slice,sign-off,sign-off,12.3,0.0,8.5,0,0,26650,91142,s09_slice_signoff_again.rst
t19,wse,placement,functional,21.4,0.0,,,,,,t19_top_switch_region.rst
t19,wse,global route,functional,-103.0,-28913.2,,7304,,,,t19_top_switch_region.rst
t19,wse,clock tree,functional,-124.5,-7090.4,3.5,,,,,t19_top_switch_region.rst
t20,wse,synthesis,estimate,,,,,,123827,41632,t19_top_switch_region.rst
t20,wse,placement,functional,24.2,0.0,,,,,,t19_top_switch_region.rst
t20,wse,global route,functional,-97.4,-6027.2,,2629,,,,t19_top_switch_region.rst
t20,wse,clock tree,functional,-42.5,-550.8,3.4,,,,,t19_top_switch_region.rst
t22,wse,global route,functional,-210.3,-99387.8,,2309,,,,t19_top_switch_region.rst
t23,wse,global route,functional,,,,21005,,,,t19_top_switch_region.rst
t24,wse,detailed route,functional,,,,7300,264742,,,t19_top_switch_region.rst
t26,wse,clock tree,functional,-70.7,-11208.5,5.2,,,,,t19_top_switch_region.rst
t28,wse,placement,functional,21.4,0.0,,230,,,,t19_top_switch_region.rst
t28,wse,detailed route,functional,,,,4257,244126,,,t19_top_switch_region.rst
t29,wse,placement,functional,-11.4,-34.8,,7874,,,,t19_top_switch_region.rst
t29,wse,clock tree,functional,-94.1,-10793.1,4.4,,,,,t19_top_switch_region.rst
t29,wse,routed,functional,-72.6,,-7.1,5733,0,208058,,t19_top_switch_region.rst
t31,wse,routed,functional,-27.7,-199.9,10.0,5733,0,,,t19_top_switch_region.rst
t32,wse,synthesis,estimate,,,,,,,41494,t19_top_switch_region.rst
t32,wse,placement,functional,-135.8,-3613.8,,10323,,,,t19_top_switch_region.rst
t32,wse,clock tree,functional,-70.7,-5859.9,6.9,,,,,t19_top_switch_region.rst
t32,wse,routed,functional,2.0,0.0,10.1,8108,0,208107,99095,t19_top_switch_region.rst
s10,wse_slice,sign-off,sign-off,12.3,0.0,8.5,0,0,15214,91142,s10_slice_signed_off.rst
t33,wse,routed,functional,-1.5,-1.4,10.0,3662,0,,,t19_top_switch_region.rst
t33,wse,sign-off,functional,-118.7,-2280.0,,,,,,t19_top_switch_region.rst
t32,wse,sign-off,sign-off,-43.3,-12530.0,,8108,,208107,99095,t32_top_signoff.rst
t34,wse,detailed route stopped,functional,,,,,80804,,,t34_top_long_wires.rst
t35,wse,detailed route stopped,functional,,,,4627,111487,,,t34_top_long_wires.rst
t37,wse,detailed route stopped,functional,,,,1157,100471,,,t34_top_long_wires.rst
t38,wse,routed,functional,-102.2,-26057.1,10.1,4865,0,208070,,t34_top_long_wires.rst
t39,wse,routed,functional,-25.0,,10.0,5995,0,207837,,t34_top_long_wires.rst
t39,wse,sign-off groups,sign-off,-41.2,,,,,,,t34_top_long_wires.rst
t41,wse,routed,functional,-35.3,,10.1,5383,0,208423,,t34_top_long_wires.rst
t41,wse,sign-off groups,sign-off,-42.6,,,,,,,t34_top_long_wires.rst
t42,wse,routed,functional,-102.5,,10.0,6740,0,208434,,t34_top_long_wires.rst
t42,wse,sign-off groups,sign-off,-85.9,,8.1,,,,,t34_top_long_wires.rst
t43,wse,routed,functional,-37.7,-8349.9,10.1,6170,0,207573,,t34_top_long_wires.rst
t43,wse,sign-off groups,sign-off,-44.0,,7.5,,,,,t34_top_long_wires.rst
t43,wse,sign-off,sign-off,-44.0,-7797.0,7.5,6170,,207573,,t43_top_signoff.rst
t45,wse,routed,functional,-41.0,-8622.2,10.0,6170,0,,,t45_top_late_paths.rst
t45,wse,sign-off groups,sign-off,-44.2,-6649.0,,,,,,t45_top_late_paths.rst
t46,wse,routed,functional,-36.8,-991.9,5.1,6170,0,,,t45_top_late_paths.rst
t46,wse,sign-off groups,sign-off,-29.4,-614.8,3.8,,,,,t45_top_late_paths.rst
t48,wse,routed,functional,-36.8,-605.6,8.8,6170,0,207541,,t45_top_late_paths.rst
t48,wse,sign-off groups,sign-off,-29.1,-438.0,5.7,,,,,t45_top_late_paths.rst
t49,wse,routed,functional,-36.8,-615.0,8.8,6170,0,207542,,t45_top_late_paths.rst
t49,wse,sign-off groups,sign-off,-33.7,-448.0,5.7,,,,,t45_top_late_paths.rst
t50,wse,routed,functional,-30.5,-532.3,8.8,6170,0,207544,,t45_top_late_paths.rst
t50,wse,sign-off groups,sign-off,-26.3,-379.6,5.3,,,,,t45_top_late_paths.rst
t51,wse,global route,functional,-152.1,,,,,,,t45_top_late_paths.rst
t52,wse,routed,reference after swaps,-7.7,,-8.9,,,,,t52_top_reference_view.rst
t53,wse,routed,stopped (ODB-0368),,,,,,,,t52_top_reference_view.rst
t54,wse,routed,reference,0.51,0,8.04,,0,,,t52_top_reference_view.rst
t55,wse,routed,reference,0.51,0,8.05,6170,0,207541,,t52_top_reference_view.rst
t55,wse,sign-off groups,sign-off (stopped after slack),-3.8,-17.9,,,,,,t52_top_reference_view.rst
t56,wse,routed,reference,0.51,0,8.05,6170,0,207541,,t52_top_reference_view.rst
t57,wse,routed,reference,0.49,,7.68,6170,0,,,t52_top_reference_view.rst
t58,wse,routed,reference,0.51,0,6.23,6170,0,207537,,t52_top_reference_view.rst
t59,wse,routed,stopped (path straightening put back),,,,,,,,t52_top_reference_view.rst
t58,wse,sign-off,sign-off,-3.9,-3.9,4.8,,0,,,t58_top_signoff.rst
t60,wse,routed,reference,7.40,0,6.38,6170,0,207532,,t52_top_reference_view.rst
s11,wse_slice,sign-off,sign-off,12.3,0,8.5,,0,,,t60_top_signoff.rst
t60,wse,sign-off,sign-off,3.3,0,4.9,,0,,,t60_top_signoff.rst
e01,wse_slice,eco,sign-off,12.3,0,8.5,,0,,,e01_slice_rne.rst
e02,wse,eco,sign-off,-26.1,-87.4,4.5,0,0,,,e02_top_round_robin.rst
t61,wse,global route,estimate,-87.0,-12526,,717,,,42776,t61_act_store_halves.rst
e03,wse,eco,sign-off,1.3,0,1.7,0,0,,,e03_top_round_robin_twins.rst
r02,wse_slice,release,sign-off,12.3,0,8.5,,0,,,r02_release.rst
r02,wse,release,sign-off,3.3,0,4.9,,0,,,r02_release.rst
r02,wse_slice,eco release,sign-off,12.3,0,8.5,,0,,,r02_release.rst
r02,wse,eco release,sign-off,1.3,0,1.7,0,0,,,r02_release.rst
t62,wse,global route,estimate,,,,3486,,,41498,t62_top_act_store_mend.rst
t62,wse,sign-off,sign-off,9.6,0,6.4,,0,14706,41498,t62_top_act_store_mend.rst
e04,wse,eco,reference extraction,3.08,0,4.57,0,0,,,e04_top_round_robin_own_abstract.rst
s12,wse_slice,sign-off,sign-off,12.3,0,8.5,,0,15214,78444,s12_slices_signoff_again.rst
s12,wse_slice,eco sign-off,sign-off,12.3,0,8.5,,0,15249,76911,s12_slices_signoff_again.rst
e04,wse,eco,sign-off groups,2.8,0,4.6,0,,14728,,e04_top_round_robin_own_abstract.rst
