run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
place-part,43f2fd0,3_place,119.6,0.0,18.2,0,,9044.1
place-lane,2c00e1c,3_place,82.1,0.0,18.9,0,,5046.6
part-cts-1,995b0af+,4_cts,3.2,0.0,15.9,,,10243.7
part-route-0,dfd9380+,5_1_grt,-5.6,-10.9,12.5,0,,
part-cts-2,bf5b941+,4_cts,14.4,0.0,15.9,,,10241.5
part-route-1,bf5b941+,5_1_grt,6.6,0.0,12.5,0,,10271.4
part-route-2,bf5b941+,5_route,9.0,0.0,-10.5,0,0,10271.4
part-eco-1,8d437bd+,5_route,9.0,0.0,-10.5,0,,10271.4
part-eco-2,8d437bd+,6_final,9.0,0.0,2.0,0,0,10271.4
part-cts-3,8d437bd+,4_cts,15.7,0.0,15.9,,,10224.9
lane-cts-0,2c00e1c+,4_cts,-1582.5,-164029.1,-1955.3,,,
lane-cts-1,2c00e1c+,4_cts,6.8,0.0,-11.9,,,6168.4
lane-route-0,2c00e1c+,5_1_grt,-30.3,-30.3,-28.1,0,,
lane-cts-2,2c00e1c+,4_cts,1.7,0.0,12.1,,,6010.6
part-route-3,8d437bd+,5_route,17.5,0.0,0.9,0,0,10249.3
part-eco-3,8d437bd+,6_final,17.5,0.0,8.5,0,0,10249.3
lane-route-1,2c00e1c+,5_1_grt,-29.8,-29.8,-12.8,0,,
lane-route-2,2c00e1c+,4_cts,-6.1,-14.9,-22.0,,,
lane-route-3,2c00e1c+,5_1_grt,4.3,0.0,-3.5,0,39,6018.9
part-eco-4,0ce4abe,6_final,17.5,0.0,8.5,0,,10249.3
part-signoff-3,0ce4abe,signoff,17.5,0.0,10.2,0,0,10249
lane-route-4,2c00e1c+,5_route,31.5,0.0,-29.0,0,31,6019.3
lane-eco-1,2c00e1c+,5_route_eco,31.7,0.0,-0.5,,570,
lane-signoff-1,7560f3c+,signoff,-146.3,,-549.3,,0,6041.1
place-part-5,a5600a5+,3_place,43.2,0.0,18.3,0,,9068.1
part-cts-5,0bb780f,4_cts,16.1,0.0,17.6,,,10032.3
part-route-5,65cc778,5_route,52.2,0.0,9.1,0,0,10056.3
part-eco-5,bfd85b1,5_route_eco,52.0,0.0,5.3,,0,
place-lane-5,0730496,3_place,75.7,0.0,16.5,0,,5237.6
lane-cts-5,151a8e8,4_cts,-7.5,-7.5,10.8,,,6367.3
lane-route-5,151a8e8,5_route,-17.0,-25.9,-41.4,0,0,6376.9
lane-eco-5,05f36f1,5_route_eco,33.7,0.0,-3.8,,0,6420.3
part-signoff-5,bfd85b1,signoff,52.0,0.0,5.3,0,0,10057
lane-signoff-2,c3d535a,signoff,33.7,,-3.9,,0,6420.3
lane-signoff-3,aa3332c,signoff,33.7,,-3.9,,0,6420.3
lane-place-6,b7956f9+7ecce36 grid,3_place,39.1,0.0,17.9,0,,6355.1
lane-cts-6,b73bad1,4_cts,23.5,0.0,11.7,,,7737.4
lane-route-6,b73bad1,5_route,45.1,0.0,-18.9,0,0,7746.6
ci-dry-3,b73bad1,ci,,,,,,
lane-eco-6,7ecce36,5_route_eco,38.3,0.0,2.0,,374,
lane-fix-6,e467954,5_route_fix,37.7,0.0,2.0,,325,
lane-signoff-4,425110d,signoff,37.7,,2.0,,0,7834.8
part-signoff-6,7676304,signoff,52.0,0.0,5.3,0,0,10056.5
lane-cts-8,4770729,4_cts,95.3,0.0,10.7,,,7348.3
lane-route-8,4770729,5_route,79.1,0.0,-18.0,0,0,
lane-eco-8,4770729,5_route_eco,104.9,0.0,-13.1,,0,
lane-eco-7,fb3d53d,5_route_eco,44.9,0.0,-9.6,,0,
lane-fix-7,4770729,5_route_fix,44.9,0.0,-0.3,,25,
lane-clean-7,a3a3e59,5_route_clean,46.9,0.0,-1.1,,0,
ci-dry-4,16452cb,ci,,,,,,
handoff-2,7856dd6,handoff,46.9,0.0,2.2,,,
flat-timing-3,7856dd6,flat,46.9,0.0,2.2,,,
lane-signoff-5,7856dd6,signoff,46.9,,2.7,,0,7850.0
part-release-2,084bfa9,signoff-release,52.0,0.0,5.3,0,0,10056.5
lane-fix-8,084bfa9,5_route_fix,105.1,0.0,-0.6,,0,
lane-clean-8,084bfa9,5_route_clean,105.1,0.0,2.6,,0,
lane-signoff-6,084bfa9,signoff,105.1,,2.6,,0,7482.8
ci-dry-5,3124a73,ci,,,,,,
release-1,084bfa9,release,,,,,,
lane-skew-8,6c0ddb4,5_route_skew,105.1,0.0,2.6,,0,
lane-signoff-7,6c0ddb4,signoff-release,,,,,,
flat-timing-4,6c0ddb4,flat,,,-11.0,,,
handoff-3,6c0ddb4,handoff,,,-2.4,,,
part-flow-6,190341d,6_final,52.0,0.0,5.3,0,0,
part-signoff-7,190341d,signoff-release,52.0,0.0,5.3,,0,10056.5
ci-dry-6,634e98a,ci,,,,,,
lane-cts-9,190341d,4_cts,27.2,0.0,12.3,,,
lane-route-9,190341d,5_route,20.8,0.0,-20.0,0,0,
lane-eco-9,190341d,5_route_eco,32.4,0.0,-0.6,,0,
lane-fix-9,190341d,5_route_fix,26.7,0.0,4.4,,1183,
lane-clean-9,5fde62b,5_route_clean,43.9,0.0,2.5,0,0,
lane-hold-9,ec3e2cd,5_route_hold,44.1,0.0,2.4,,0,
lane-skew-9,16c663b,5_route_skew,43.2,0.0,2.4,,0,
lane-signoff-8,16c663b,signoff,34.0,,-0.4,,0,7508.8
lane-hold-9b,4ca3ddb,5_route_hold,44.1,0.0,6.4,,0,
lane-skew-9b,4ca3ddb,5_route_skew,43.2,0.0,6.4,,0,
lane-flow-9,4ca3ddb,6_final,43.2,0.0,6.4,,0,
lane-signoff-9,4ca3ddb,signoff,34.0,,6.4,,0,7508.9
flat-timing-5,4ca3ddb,flat,56.0,0.0,-0.5,,,
handoff-4,77af0ee,handoff,,,-0.5,,,
lane-release-1,77af0ee,signoff-release,34.0,,6.4,,0,7508.9
part-flow-7,c716df5,6_final,52.0,0.0,5.3,,0,
lane-flow-10,6265218,6_final,43.2,0.0,6.4,,0,
part-signoff-8,6265218,signoff,52.0,,5.3,,0,10056.5
lane-signoff-10,6265218,signoff,34.0,,6.4,,0,7508.9
flat-timing-6,e35910e,flat,56.0,0.0,-0.5,,,
lane-flow-11,132cde3,6_final,43.2,0.0,6.3,,0,
lane-signoff-11,e35910e,signoff,34.1,,6.3,,0,7510.9
flat-timing-7,e35910e,flat,56.0,0.0,4.9,,,
ci-dry-7,7a86bee,ci,,,,,,
release-2/mlse_part,7a86bee,signoff,52.0,,5.3,,0,10056.5
release-2/mlse_lane,7a86bee,signoff,34.1,,6.3,,0,7510.9
release-2/flat,7a86bee,flat,56.0,0.0,4.9,,,
release-2/handoff,7a86bee,handoff,56.0,0.0,4.9,,,
