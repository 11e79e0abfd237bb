run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,sth_tile,synthesis,-3.746,-276.398,,,,3724.3,25157
002,sth_tile,synthesis,-0.058,-0.132,,,,3338.5,22334
003,sth_tile,placement,-4.626,-69.522,-0.005,0.097,,3991,
004,sth_tile,placement,0.071,0.000,-0.007,0.097,,3999,24269
005,sth_tile,placement,0.053,0.000,-0.008,0.097,,3998,24319
006,sth_tile,clock,-0.002,-0.005,0.002,0.097,,4104,24671
007,sth_hub,synthesis,0.061,0.000,,,,404.0,2873
007,sth_hub,placement,0.067,0.000,0.039,0.095,,864.9,7016
010,sth_tile,clock,-0.210,,0.000,0.097,,4165,
011,sth_tile,route,-0.153,-5.924,-0.002,0,0,4198,
012,sth_tile,route,-0.158,-5.930,0.002,0,0,4164,
013,sth_tile,final,-0.153,-5.909,0.005,0,0,4170,26091
014,sth_tile,signoff,-0.153,-5.909,0.005,0,0,4143.8,26091
015,sth_tile,final,-0.151,-5.866,0.006,0,0,4174,26207
016,sth_tile,signoff,-0.151,-5.866,0.006,0,0,4147.5,26207
017,sth_tile,signoff,0.004,0.000,0.005,0,0,4156.7,
020,sth_hub,clock,0.001,0.000,-0.020,,,986.2,7875
021,sth_hub,route,0.011,0.000,0.002,0,0,1042.8,8512
021,sth_hub,final,0.013,0.000,0.002,0,0,1043.4,8513
022,sth_hub,signoff,0.011,0.000,0.005,0,0,1043.4,8513
023,sth_tile,signoff,0.004,0.000,0.005,0,0,4156.7,26233
024,sth_hub,placement,0.096,0.000,0.031,,,1177,10980
024,sth_hub,route,0.007,0.000,0.003,0,0,1357,
024,sth_hub,final,0.007,0.000,0.003,0,0,1357,13339
025,sth_hub,flat,0.043,0.000,0.006,,,,
027,sth_hub,final,0.009,0.000,0.004,0,0,,
028,sth_tile,synthesis,-0.010,-0.091,,,,2699.7,14189
028,sth_tile,final,-0.002,-0.011,-0.001,2,0,3644,18565
028,sth_tile,final,0.004,0.000,0.003,2,0,3644,18565
028,sth_tile,signoff,0.002,0.000,0.002,2,0,3619.9,18565
030,sth_hub,final,-3.854,-3385.079,-0.107,2,0,,
030,sth_hub,final,0.005,0.000,-0.000,2,0,,14729
030,sth_hub,signoff,0.001,0.000,0.006,2,0,1518.5,14729
031,sth_tile,signoff,0.002,0.000,0.002,2,0,3619.9,18565
031,sth_hub,signoff,0.001,0.000,0.004,,0,1486.7,14367
031,sth_hub,flat,0.012,0.000,-0.012,,,,
033,sth_tile,signoff,0.002,0.000,0.003,,0,3614.9,18690
033,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
033,sth_hub,flat,0.021,0.000,0.005,,,,
035,sth_tile,signoff,0.002,0.000,0.003,,0,3614.9,18690
035,sth_hub,flat,0.021,0.000,0.005,,,,
035,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
037,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
038,sth_tile,signoff,0.002,0.000,0.001,,0,3711.2,19607
038,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
038,sth_hub,flat,0.021,0.000,0.005,,,,
040,sth_tile,signoff,0.002,0.000,0.001,,0,3711.2,19607
040,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
040,sth_hub,flat,0.021,0.000,0.005,,,,
041,sth_tile,signoff,0.002,0.000,0.001,,0,3711.2,19607
041,sth_hub,signoff,0.004,0.000,0.005,,0,1443.1,13869
041,sth_hub,flat,0.021,0.000,0.005,,,,
042,sth_tile,base-eco,0.004,0.000,0.003,,0,3754.0,19931
042,sth_hub,base-eco,0.003,0.000,0.004,,0,1471.7,14085
043,sth_tile,signoff,0.003,0.000,0.003,,0,3754.0,19931
043,sth_hub,signoff,0.004,0.000,0.005,,0,1471.7,14085
043,sth_hub,flat,0.020,0.000,0.005,,,,
044,sth_tile,signoff,0.003,0.000,0.003,,0,3754.0,19931
044,sth_hub,signoff,0.004,0.000,0.005,,0,1471.7,14085
044,sth_hub,flat,0.020,0.000,0.005,,,,
046,sth_tile,signoff,0.003,0.000,0.003,,0,3760.6,19961
046,sth_hub,signoff,0.004,0.000,0.005,,0,1474.1,14108
047,sth_tile,signoff,0.003,0.000,0.003,,0,3760.6,19961
047,sth_hub,signoff,0.004,0.000,0.005,,0,1474.1,14108
047,sth_hub,flat,0.020,0.000,0.005,,,,
048,sth_tile,signoff,0.003,0.000,0.003,,0,3760.6,19961
048,sth_hub,signoff,0.004,0.000,0.005,,0,1474.1,14108
048,sth_hub,flat,0.020,0.000,0.005,,,,
