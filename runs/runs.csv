stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,run,commit
synth,-2.235,-5006.306,n/a,n/a,n/a,30685,first_synthesis,uncommitted:688bb49
place,0.069,0.000,-0.012,n/a,n/a,3757,psf_place_first,uncommitted:688bb49
place,-3.814,-108.069,0.011,n/a,n/a,35460,top_place_first,uncommitted:688bb49
place,-0.023,-0.039,0.011,n/a,n/a,33402,top_place_first,uncommitted:688bb49
place,-0.096,-62.004,-0.009,n/a,n/a,3895,top_place_budgets,uncommitted:688bb49
place,0.036,0.000,0.011,n/a,n/a,33755,top_place_budgets,uncommitted:688bb49
place,0.064,0.000,-0.009,n/a,n/a,3918,top_place_budgets,uncommitted:688bb49
place,0.038,0.000,0.012,n/a,n/a,33839,top_place_budgets,uncommitted:688bb49
place,0.055,0.000,-0.009,n/a,n/a,1534,psf_views,uncommitted:688bb49
place,-0.020,-0.048,0.012,n/a,n/a,20094,psf_views,uncommitted:688bb49
place,0.018,0.000,0.009,n/a,n/a,20050,psf_views,uncommitted:688bb49
place,0.062,0.000,0.012,n/a,n/a,19954,psf_views,uncommitted:688bb49
cts,0.009,0.000,0.005,n/a,n/a,1732,psf_route,uncommitted:4c1e213
grt,0.028,0.000,0.005,37,n/a,1732,psf_route,uncommitted:4c1e213
route,0.023,0.000,0.003,37,0,1732,psf_route,uncommitted:4c1e213
signoff,0.033,0.000,0.004,n/a,1452,1635,psf_route,uncommitted:4c1e213
signoff,0.029,0.000,0.003,n/a,0,1722,signoff_first,uncommitted:4c1e213
cts,0.037,0.000,0.008,n/a,n/a,20157,top_route,uncommitted:4c1e213
grt,0.030,0.000,0.005,195,n/a,20312,top_route,uncommitted:4c1e213
route,0.032,0.000,0.008,195,0,20341,top_route,uncommitted:4c1e213
signoff,-2.041,-2.041,-0.010,n/a,3397,8592,signoff_first,uncommitted:4c1e213
signoff,0.044,0.000,0.008,n/a,n/a,8592,signoff_first,uncommitted:4c1e213
route,0.022,0.000,0.006,32,0,1728,psf_route,uncommitted:4c1e213
route,0.022,0.000,0.006,266,0,20365,top_route,uncommitted:4c1e213
signoff,0.032,0.000,0.004,n/a,0,1717,signoff_psf,2085d93
route,0.036,0.000,0.009,107,0,20338,top_power_grid,a6d92a2
signoff,0.032,0.000,0.004,n/a,0,1717,signoff_whole,cc8265d
signoff,0.051,0.000,0.008,n/a,0,8517,signoff_whole,cc8265d
signoff,0.032,0.000,0.004,n/a,0,1717,release_1_0,8dd11c1
signoff,0.051,0.000,0.009,n/a,0,8556,release_1_0,8dd11c1
synth,-0.116,-3.005,n/a,n/a,n/a,3469,psf8_outline,uncommitted:aeb07d4
grt,n/a,n/a,n/a,7435,n/a,4157,psf8_outline,uncommitted:aeb07d4
grt,0.012,0.000,0.007,505,n/a,4370,psf8_outline,uncommitted:aeb07d4
grt,0.010,0.000,0.007,281,n/a,4340,psf8_outline,uncommitted:aeb07d4
grt,0.010,0.000,0.006,215,n/a,4331,psf8_outline,uncommitted:aeb07d4
grt,0.017,0.000,0.008,200,n/a,4321,psf8_outline,uncommitted:aeb07d4
final,0.015,0.000,0.006,n/a,0,4321,psf8_outline,uncommitted:aeb07d4
synth,-0.138,n/a,n/a,n/a,n/a,29141,top8_first,uncommitted:aeb07d4
place,0.040,0.000,0.032,n/a,n/a,33346,top8_first,uncommitted:aeb07d4
grt,0.030,0.000,0.007,44,n/a,33769,top8_first,uncommitted:af99ac8
final,0.039,0.000,0.009,n/a,0,33841,top8_first,uncommitted:af99ac8
grt,0.023,0.000,0.005,36,n/a,33784,clock_tree_padding,uncommitted:394b44d
final,0.022,0.000,0.009,n/a,0,33832,clock_tree_padding,uncommitted:394b44d
signoff,0.018,0.000,0.006,n/a,0,4298,signoff_ucid8,uncommitted:6165a74
signoff,0.018,0.000,0.006,n/a,0,4298,signoff_ucid8,9b8b107
signoff,0.032,0.000,0.009,n/a,0,11680,signoff_ucid8,uncommitted:25c843b
signoff,0.032,0.000,0.004,n/a,0,1717,release_1_0_resign,c280dd8
signoff,0.051,0.000,0.009,n/a,0,8556,release_1_0_resign,c280dd8
signoff,0.018,0.000,0.006,n/a,0,4298,signoff_ucid8,6031214
signoff,0.032,0.000,0.009,n/a,0,11680,signoff_ucid8,6031214
drc,n/a,n/a,n/a,n/a,0,n/a,signoff_ucid8,54be389
drc,n/a,n/a,n/a,n/a,0,n/a,signoff_ucid8,54be389
place,0.023,0.000,0.032,n/a,n/a,33280,pin_plan,498fd8f
final,0.018,0.000,0.010,46,0,33915,pin_plan,498fd8f
signoff,0.035,0.000,0.009,n/a,n/a,n/a,pin_plan,498fd8f
drc,n/a,n/a,n/a,n/a,0,n/a,release_1_1,498fd8f
drc,n/a,n/a,n/a,n/a,0,n/a,release_1_1,498fd8f
drc,n/a,n/a,n/a,n/a,0,n/a,release_1_1,498fd8f
drc,n/a,n/a,n/a,n/a,0,n/a,release_1_1,498fd8f
signoff,0.018,0.000,0.006,n/a,0,4298,release_1_1,8aa7330
signoff,0.035,0.000,0.009,n/a,0,11763,release_1_1,8aa7330
eco_route,n/a,n/a,n/a,n/a,44,n/a,eco_dtx_off,uncommitted:c543449
signoff,0.035,0.000,0.009,n/a,0,11783,eco_dtx_off,uncommitted:c543449
final,0.018,0.000,0.010,n/a,0,11783,eco_dtx_off,d9f3294
signoff,0.035,0.000,0.009,n/a,0,11783,eco_dtx_off,d9f3294
place,0.041,0.000,n/a,n/a,n/a,n/a,revision_b,e26f6cd
cts,0.020,0.000,-0.026,n/a,n/a,n/a,revision_b,e26f6cd
grt,0.038,0.000,-0.043,n/a,n/a,n/a,revision_b,e26f6cd
final,0.042,0.000,0.007,n/a,0,11234,revision_b,e26f6cd
signoff,0.053,0.000,0.007,n/a,0,11234,revision_b,e26f6cd
final,0.039,0.000,0.007,n/a,0,11234,revision_b,f17d807
signoff,0.043,0.000,0.006,n/a,0,11234,revision_b,f17d807
