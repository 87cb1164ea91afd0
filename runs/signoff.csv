name,figure,value
chip-drop-base1,cell_area_um2,1394.99
chip-drop-base1,core_area_um2,82429.3
chip-drop-base1,die_area_um2,82429.3
chip-drop-base1,excepted_endpoints,88
chip-drop-base1,exceptions,8
chip-drop-base1,hold_slack_ns,-0.063533
chip-drop-base1,max_delays_ns,0.75
chip-drop-base1,multicycles,3
chip-drop-base1,period_ns,0.75
chip-drop-base1,power_mw,112.142
chip-drop-base1,setup_slack_ns,-0.37169
chip-drop-base1,synth_cells,6837
chip-drop-base1,timed_endpoints,4917
chip-drop-base1,wire_length_um,79377.1
chip-drop-eco1,cell_area_um2,1251.04
chip-drop-eco1,core_area_um2,82429.3
chip-drop-eco1,die_area_um2,82429.3
chip-drop-eco1,excepted_endpoints,88
chip-drop-eco1,exceptions,8
chip-drop-eco1,hold_slack_ns,0.006559
chip-drop-eco1,max_delays_ns,0.75
chip-drop-eco1,multicycles,3
chip-drop-eco1,period_ns,0.75
chip-drop-eco1,power_mw,110.386
chip-drop-eco1,setup_slack_ns,0.00431
chip-drop-eco1,synth_cells,6837
chip-drop-eco1,timed_endpoints,4917
chip-drop-eco1,wire_length_um,78979.1
chip-first-base10,cell_area_um2,1377.21
chip-first-base10,core_area_um2,82429.3
chip-first-base10,die_area_um2,82429.3
chip-first-base10,excepted_endpoints,88
chip-first-base10,exceptions,8
chip-first-base10,hold_slack_ns,-0.052493
chip-first-base10,max_delays_ns,0.75
chip-first-base10,multicycles,3
chip-first-base10,period_ns,0.75
chip-first-base10,power_mw,107.956
chip-first-base10,setup_slack_ns,-0.327102
chip-first-base10,synth_cells,7804
chip-first-base10,timed_endpoints,4967
chip-first-base10,wire_length_um,78958.9
chip-first-base11,cell_area_um2,1370.18
chip-first-base11,core_area_um2,82477.5
chip-first-base11,die_area_um2,82477.5
chip-first-base11,excepted_endpoints,88
chip-first-base11,exceptions,8
chip-first-base11,hold_slack_ns,-0.0649
chip-first-base11,max_delays_ns,0.75
chip-first-base11,multicycles,3
chip-first-base11,period_ns,0.75
chip-first-base11,power_mw,108.233
chip-first-base11,setup_slack_ns,-0.375329
chip-first-base11,synth_cells,7791
chip-first-base11,timed_endpoints,5001
chip-first-base11,wire_length_um,79256.6
chip-first-base12,cell_area_um2,1367.63
chip-first-base12,core_area_um2,83153.6
chip-first-base12,die_area_um2,83153.6
chip-first-base12,excepted_endpoints,88
chip-first-base12,exceptions,8
chip-first-base12,hold_slack_ns,-0.073118
chip-first-base12,max_delays_ns,0.75
chip-first-base12,multicycles,3
chip-first-base12,period_ns,0.75
chip-first-base12,power_mw,109.221
chip-first-base12,setup_slack_ns,-0.459877
chip-first-base12,synth_cells,7791
chip-first-base12,timed_endpoints,5001
chip-first-base12,wire_length_um,79850.2
chip-first-base9,cell_area_um2,1307.05
chip-first-base9,core_area_um2,82429.3
chip-first-base9,die_area_um2,82429.3
chip-first-base9,excepted_endpoints,88
chip-first-base9,exceptions,8
chip-first-base9,hold_slack_ns,-0.041196
chip-first-base9,max_delays_ns,0.75
chip-first-base9,multicycles,3
chip-first-base9,period_ns,0.75
chip-first-base9,power_mw,107.933
chip-first-base9,setup_slack_ns,-0.3379
chip-first-base9,synth_cells,6837
chip-first-base9,timed_endpoints,4917
chip-first-base9,wire_length_um,78312.6
chip-first-trunk14,cell_area_um2,1250.34
chip-first-trunk14,core_area_um2,82429.3
chip-first-trunk14,die_area_um2,82429.3
chip-first-trunk14,excepted_endpoints,88
chip-first-trunk14,exceptions,8
chip-first-trunk14,hold_slack_ns,0.00261
chip-first-trunk14,max_delays_ns,0.75
chip-first-trunk14,multicycles,3
chip-first-trunk14,period_ns,0.75
chip-first-trunk14,power_mw,106.234
chip-first-trunk14,setup_slack_ns,0.004718
chip-first-trunk14,synth_cells,6837
chip-first-trunk14,timed_endpoints,4917
chip-first-trunk14,wire_length_um,78957.4
chip-first-trunk15,cell_area_um2,1240.92
chip-first-trunk15,core_area_um2,82429.3
chip-first-trunk15,die_area_um2,82429.3
chip-first-trunk15,excepted_endpoints,88
chip-first-trunk15,exceptions,8
chip-first-trunk15,hold_slack_ns,0.007766
chip-first-trunk15,max_delays_ns,0.75
chip-first-trunk15,multicycles,3
chip-first-trunk15,period_ns,0.75
chip-first-trunk15,power_mw,106.243
chip-first-trunk15,setup_slack_ns,0.002968
chip-first-trunk15,synth_cells,6837
chip-first-trunk15,timed_endpoints,4917
chip-first-trunk15,wire_length_um,78714.7
chip-first-trunk18,cell_area_um2,1239.39
chip-first-trunk18,core_area_um2,82429.3
chip-first-trunk18,die_area_um2,82429.3
chip-first-trunk18,excepted_endpoints,88
chip-first-trunk18,exceptions,8
chip-first-trunk18,hold_slack_ns,0.008524
chip-first-trunk18,max_delays_ns,0.75
chip-first-trunk18,multicycles,3
chip-first-trunk18,period_ns,0.75
chip-first-trunk18,power_mw,106.275
chip-first-trunk18,setup_slack_ns,0.00428
chip-first-trunk18,synth_cells,6837
chip-first-trunk18,timed_endpoints,4917
chip-first-trunk18,wire_length_um,78815
chip-first-trunk19,cell_area_um2,1260.11
chip-first-trunk19,core_area_um2,82429.3
chip-first-trunk19,die_area_um2,82429.3
chip-first-trunk19,excepted_endpoints,88
chip-first-trunk19,exceptions,8
chip-first-trunk19,hold_slack_ns,0.010127
chip-first-trunk19,max_delays_ns,0.75
chip-first-trunk19,multicycles,3
chip-first-trunk19,period_ns,0.75
chip-first-trunk19,power_mw,106.37
chip-first-trunk19,setup_slack_ns,-0.009282
chip-first-trunk19,synth_cells,7804
chip-first-trunk19,timed_endpoints,4967
chip-first-trunk19,wire_length_um,77839.4
chip-first-trunk20,cell_area_um2,1282.94
chip-first-trunk20,core_area_um2,82477.5
chip-first-trunk20,die_area_um2,82477.5
chip-first-trunk20,excepted_endpoints,88
chip-first-trunk20,exceptions,8
chip-first-trunk20,hold_slack_ns,0.01019
chip-first-trunk20,max_delays_ns,0.75
chip-first-trunk20,multicycles,3
chip-first-trunk20,period_ns,0.75
chip-first-trunk20,power_mw,106.602
chip-first-trunk20,setup_slack_ns,-0.011681
chip-first-trunk20,synth_cells,7791
chip-first-trunk20,timed_endpoints,5001
chip-first-trunk20,wire_length_um,78931.6
chip-first-trunk21,cell_area_um2,1274.77
chip-first-trunk21,core_area_um2,83153.6
chip-first-trunk21,die_area_um2,83153.6
chip-first-trunk21,excepted_endpoints,88
chip-first-trunk21,exceptions,8
chip-first-trunk21,hold_slack_ns,0.00784
chip-first-trunk21,max_delays_ns,0.75
chip-first-trunk21,multicycles,3
chip-first-trunk21,period_ns,0.75
chip-first-trunk21,power_mw,107.636
chip-first-trunk21,setup_slack_ns,0.005242
chip-first-trunk21,synth_cells,7791
chip-first-trunk21,timed_endpoints,5001
chip-first-trunk21,wire_length_um,79496.6
chip-second-base3,cell_area_um2,1555.64
chip-second-base3,core_area_um2,83250.2
chip-second-base3,die_area_um2,83250.2
chip-second-base3,excepted_endpoints,160
chip-second-base3,exceptions,8
chip-second-base3,hold_slack_ns,-0.073789
chip-second-base3,max_delays_ns,0.75
chip-second-base3,multicycles,3
chip-second-base3,period_ns,0.75
chip-second-base3,power_mw,117.182
chip-second-base3,setup_slack_ns,-0.371112
chip-second-base3,synth_cells,8141
chip-second-base3,timed_endpoints,5569
chip-second-base3,wire_length_um,95660.1
chip-second-trunk2,cell_area_um2,1495.09
chip-second-trunk2,core_area_um2,83250.2
chip-second-trunk2,die_area_um2,83250.2
chip-second-trunk2,excepted_endpoints,160
chip-second-trunk2,exceptions,8
chip-second-trunk2,hold_slack_ns,0.006959
chip-second-trunk2,max_delays_ns,0.75
chip-second-trunk2,multicycles,3
chip-second-trunk2,period_ns,0.75
chip-second-trunk2,setup_slack_ns,-0.023862
chip-second-trunk2,synth_cells,8141
chip-second-trunk2,timed_endpoints,5569
chip-second-trunk2,wire_length_um,95210.5
chip-second-trunk3,cell_area_um2,1489.8
chip-second-trunk3,core_area_um2,83250.2
chip-second-trunk3,die_area_um2,83250.2
chip-second-trunk3,excepted_endpoints,160
chip-second-trunk3,exceptions,8
chip-second-trunk3,hold_slack_ns,0.008777
chip-second-trunk3,max_delays_ns,0.75
chip-second-trunk3,multicycles,3
chip-second-trunk3,period_ns,0.75
chip-second-trunk3,power_mw,115.195
chip-second-trunk3,setup_slack_ns,-0.020464
chip-second-trunk3,synth_cells,8141
chip-second-trunk3,timed_endpoints,5569
chip-second-trunk3,wire_length_um,95118.8
chip-second-trunk4,cell_area_um2,1481.58
chip-second-trunk4,core_area_um2,83250.2
chip-second-trunk4,die_area_um2,83250.2
chip-second-trunk4,excepted_endpoints,160
chip-second-trunk4,exceptions,8
chip-second-trunk4,hold_slack_ns,0.007564
chip-second-trunk4,max_delays_ns,0.75
chip-second-trunk4,multicycles,3
chip-second-trunk4,period_ns,0.75
chip-second-trunk4,power_mw,115.193
chip-second-trunk4,setup_slack_ns,-0.008956
chip-second-trunk4,synth_cells,8141
chip-second-trunk4,timed_endpoints,5569
chip-second-trunk4,wire_length_um,95095.2
coder-drop,cell_area_um2,1646.71
coder-drop,core_area_um2,3075.58
coder-drop,die_area_um2,3319.83
coder-drop,excepted_endpoints,0
coder-drop,exceptions,0
coder-drop,hold_slack_ns,0.016204
coder-drop,period_ns,0.75
coder-drop,power_mw,13.4583
coder-drop,setup_slack_ns,0.007137
coder-drop,synth_cells,12537
coder-drop,timed_endpoints,1626
coder-drop,wire_length_um,50714.9
coder-full,cell_area_um2,1347.26
coder-full,core_area_um2,3075.58
coder-full,die_area_um2,3319.83
coder-full,excepted_endpoints,0
coder-full,exceptions,0
coder-full,hold_slack_ns,0.019877
coder-full,period_ns,0.75
coder-full,power_mw,12.3623
coder-full,setup_slack_ns,0.000923
coder-full,synth_cells,10128
coder-full,timed_endpoints,1287
coder-full,wire_length_um,43084.7
dmux-drop,cell_area_um2,1639.58
dmux-drop,core_area_um2,2863.29
dmux-drop,die_area_um2,3088.61
dmux-drop,excepted_endpoints,0
dmux-drop,exceptions,0
dmux-drop,hold_slack_ns,0.011501
dmux-drop,period_ns,0.75
dmux-drop,power_mw,15.0745
dmux-drop,setup_slack_ns,0.008993
dmux-drop,synth_cells,10756
dmux-drop,timed_endpoints,2339
dmux-drop,wire_length_um,46636.4
dmux-full,cell_area_um2,1256.65
dmux-full,core_area_um2,2863.29
dmux-full,die_area_um2,3088.61
dmux-full,excepted_endpoints,0
dmux-full,exceptions,0
dmux-full,hold_slack_ns,0.010333
dmux-full,period_ns,0.75
dmux-full,power_mw,13.2586
dmux-full,setup_slack_ns,0.000523
dmux-full,synth_cells,8077
dmux-full,timed_endpoints,1760
dmux-full,wire_length_um,38984.7
tile-full,cell_area_um2,3301.04
tile-full,core_area_um2,6013.07
tile-full,die_area_um2,6673.75
tile-full,excepted_endpoints,0
tile-full,exceptions,0
tile-full,hold_slack_ns,0.014898
tile-full,period_ns,0.75
tile-full,power_mw,15.3654
tile-full,setup_slack_ns,0.021025
tile-full,synth_cells,25815
tile-full,timed_endpoints,1901
tile-full,wire_length_um,81857.2
