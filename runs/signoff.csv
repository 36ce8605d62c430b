name,figure,value
ucid,bench_cycles,62448
ucid,bench_idle_end_ns,103308
ucid,bench_idle_start_ns,78308
ucid,bench_polar1024_cycles,7416
ucid,cell_area_um2,8556.07
ucid,core_area_um2,37589.5
ucid,die_area_um2,38454.8
ucid,excepted_endpoints,1201
ucid,exceptions,13
ucid,hold_slack_ns,0.009296
ucid,max_delays_ns,1.25
ucid,period_ns,1.25
ucid,power_mw,37.9701
ucid,setup_slack_ns,0.050695
ucid,synth_cells,49469
ucid,timed_endpoints,45066
ucid,wire_length_um,543339
ucid8,bench_cycles,62492
ucid8,bench_idle_end_ns,103363
ucid8,bench_idle_start_ns,78363
ucid8,bench_polar1024_cycles,7420
ucid8,cell_area_um2,11762.8
ucid8,core_area_um2,63387.4
ucid8,die_area_um2,64509.6
ucid8,excepted_endpoints,1201
ucid8,exceptions,13
ucid8,hold_slack_ns,0.009376
ucid8,max_delays_ns,1.25
ucid8,period_ns,1.25
ucid8,power_mw,62.9749
ucid8,setup_slack_ns,0.034582
ucid8,synth_cells,68510
ucid8,timed_endpoints,61556
ucid8,wire_length_um,871347
ucid8_dtx_off,bench_cycles,62492
ucid8_dtx_off,bench_idle_end_ns,103363
ucid8_dtx_off,bench_idle_start_ns,78363
ucid8_dtx_off,bench_polar1024_cycles,7420
ucid8_dtx_off,cell_area_um2,11782.7
ucid8_dtx_off,core_area_um2,63387.4
ucid8_dtx_off,die_area_um2,64509.6
ucid8_dtx_off,excepted_endpoints,1233
ucid8_dtx_off,exceptions,13
ucid8_dtx_off,hold_slack_ns,0.009376
ucid8_dtx_off,max_delays_ns,1.25
ucid8_dtx_off,period_ns,1.25
ucid8_dtx_off,power_mw,62.9908
ucid8_dtx_off,setup_slack_ns,0.034557
ucid8_dtx_off,synth_cells,67477
ucid8_dtx_off,timed_endpoints,61652
ucid8_dtx_off,wire_length_um,873311
ucid8_psf,bench_cycles,62492
ucid8_psf,bench_idle_end_ns,103363
ucid8_psf,bench_idle_start_ns,78363
ucid8_psf,bench_polar1024_cycles,7420
ucid8_psf,cell_area_um2,4297.64
ucid8_psf,core_area_um2,6027.37
ucid8_psf,die_area_um2,6389.77
ucid8_psf,excepted_endpoints,0
ucid8_psf,exceptions,2
ucid8_psf,hold_slack_ns,0.006081
ucid8_psf,period_ns,1.25
ucid8_psf,power_mw,6.10802
ucid8_psf,setup_slack_ns,0.017863
ucid8_psf,synth_cells,24611
ucid8_psf,timed_endpoints,19220
ucid8_psf,wire_length_um,294902
ucid8b,bench_cycles,62492
ucid8b,bench_idle_end_ns,103363
ucid8b,bench_idle_start_ns,78363
ucid8b,bench_polar1024_cycles,7420
ucid8b,cell_area_um2,11234.1
ucid8b,core_area_um2,63387.4
ucid8b,die_area_um2,64509.6
ucid8b,excepted_endpoints,1233
ucid8b,exceptions,13
ucid8b,hold_slack_ns,0.006455
ucid8b,max_delays_ns,1.25
ucid8b,period_ns,1.25
ucid8b,power_mw,62.9358
ucid8b,setup_slack_ns,0.042958
ucid8b,synth_cells,67477
ucid8b,timed_endpoints,61652
ucid8b,wire_length_um,879373
ucid_psf,bench_cycles,62448
ucid_psf,bench_idle_end_ns,103308
ucid_psf,bench_idle_start_ns,78308
ucid_psf,bench_polar1024_cycles,7416
ucid_psf,cell_area_um2,1716.96
ucid_psf,core_area_um2,2141.63
ucid_psf,die_area_um2,2357.88
ucid_psf,excepted_endpoints,0
ucid_psf,exceptions,2
ucid_psf,hold_slack_ns,0.003549
ucid_psf,period_ns,1.25
ucid_psf,power_mw,2.68443
ucid_psf,setup_slack_ns,0.032173
ucid_psf,synth_cells,8753
ucid_psf,timed_endpoints,9840
ucid_psf,wire_length_um,87525.2
