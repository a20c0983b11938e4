# Made by a replay of release 1.4's global route stage up to its slew repair, on release 1.4's clean build of commit 2c49ac2,
# with the extracted checks of the top's whole sign-off runs of that build and of release 1.3's clean build (runs/area-recovery-1.5.rst).
# Fifteen buffered nets per rule, every Nth by name. Slew is the worst load pin, capacitance the driver's load. Release 1.4's
# extracted values are the worst segment of the net after its buffers. An empty net_1_3 means no match in release 1.3.
net,rule,segments_1_4,net_1_3,route_um,global_route_slew_ss_ps,global_route_slew_ff_ps,global_route_slew_worst_ps,extracted_1_4_slew_ss_ps,extracted_1_4_slew_ff_ps,extracted_1_4_slew_worst_ps,extracted_1_3_slew_ss_ps,extracted_1_3_slew_ff_ps,extracted_1_3_slew_worst_ps,global_route_cap_ss_ff,global_route_cap_ff_ff,global_route_cap_worst_ff,extracted_1_4_cap_ss_ff,extracted_1_4_cap_ff_ff,extracted_1_4_cap_worst_ff,extracted_1_3_cap_ss_ff,extracted_1_3_cap_ff_ff,extracted_1_3_cap_worst_ff,slew_limit_ps,cap_limit_ff
_00009_,into or over a block,2,_00009_,50.16,135.865,65.985,135.865,70.444,36.231,70.444,93.268,52.697,93.268,10.274,10.501,10.501,10.344,10.421,10.421,10.915,11.142,11.142,320.0,46.08
_05845_,into or over a block,2,_05845_,79.8,134.536,86.718,134.536,56.322,29.285,56.322,95.83,53.863,95.83,15.57,15.796,15.796,8.867,8.949,8.949,11.679,11.867,11.867,320.0,92.16
_07557_,into or over a block,3,_07557_,80.94,107.964,62.02,107.964,69.699,36.657,69.699,86.022,46.848,86.022,14.645,14.759,14.759,10.115,10.229,10.229,11.848,11.924,11.924,320.0,92.16
_08170_,into or over a block,4,_08170_,96.33,22.02,22.209,22.209,23.535,14.34,23.535,23.642,23.831,23.831,22.063,22.385,22.385,8.833,8.985,8.985,24.826,25.148,25.148,320.0,500.0
_08656_,into or over a block,2,_08842_,38.19,150.993,75.809,150.993,45.629,22.043,45.629,18.773,9.461,18.773,11.396,11.474,11.474,5.021,5.097,5.097,0.649,0.725,0.725,320.0,46.08
_22059_,into or over a block,2,_22344_,83.79,136.41,84.452,136.41,76.78,38.444,76.78,21.298,11.222,21.298,16.516,16.626,16.626,10.808,10.918,10.918,0.671,0.782,0.782,320.0,92.16
net1178,into or over a block,2,net1178,71.82,110.6,74.388,110.6,60.162,32.308,60.162,129.807,87.898,129.807,13.646,13.722,13.722,8.432,8.508,8.508,23.276,23.352,23.352,320.0,92.16
net176,into or over a block,2,,79.23,93.305,87.569,93.305,60.755,39.995,60.755,,,,37.595,41.533,41.533,18.859,20.982,20.982,,,,320.0,368.64
net189,into or over a block,3,,68.4,86.368,82.597,86.368,64.028,35.88,64.028,,,,33.281,37.017,37.017,14.059,15.769,15.769,,,,320.0,368.64
net1985,into or over a block,2,net1985,94.05,81.864,52.598,81.864,79.078,44.916,79.078,57.232,36.008,57.232,14.889,14.965,14.965,10.821,10.897,10.897,7.134,7.205,7.205,319.889,92.16
net2525,into or over a block,2,net2525,73.53,138.335,65.439,138.335,81.044,39.403,81.044,152.115,88.968,152.115,31.38,31.38,31.38,18.597,18.711,18.711,21.343,21.73,21.73,320.0,92.16
net2623,into or over a block,2,net2623,83.79,152.245,72.263,152.245,75.084,49.628,75.084,132.238,62.669,132.238,34.027,34.027,34.027,20.944,21.059,21.059,30.051,30.051,30.051,320.0,92.16
net3132,into or over a block,2,,91.2,94.704,51.087,94.704,64.005,35.103,64.005,,,,13.758,13.834,13.834,8.949,9.025,9.025,,,,319.889,92.16
net3936,into or over a block,2,,97.47,86.593,52.829,86.593,70.323,37.775,70.323,,,,16.749,16.863,16.863,10.024,10.1,10.1,,,,320.0,92.16
net540,into or over a block,2,,68.4,121.325,80.053,121.325,51.302,26.814,51.302,,,,15.308,15.385,15.385,7.248,7.324,7.324,,,,320.0,92.16
_00228_,long wire,3,_00228_,108.87,119.436,82.609,119.436,52.543,29.292,52.543,36.638,18.94,36.638,25.934,26.125,26.125,10.315,10.621,10.621,1.86,2.087,2.087,320.0,184.32
_07900_,long wire,7,_07900_,102.6,23.073,23.25,23.25,22.087,12.409,22.087,23.297,23.486,23.486,23.858,24.158,24.158,5.582,5.697,5.697,24.238,24.56,24.56,320.0,500.0
_16366_,long wire,3,,113.43,94.761,60.749,94.761,49.769,29.917,49.769,,,,24.428,25.982,25.982,9.982,10.868,10.868,,,,320.0,184.32
net1081,long wire,3,net1081,107.16,115.193,81.988,115.193,63.19,33.834,63.19,127.798,89.348,127.798,19.478,19.553,19.553,8.871,8.947,8.947,21.902,22.013,22.013,320.0,92.16
net1387,long wire,3,net1387,111.15,129.965,106.396,129.965,38.721,23.197,38.721,144.228,98.109,144.228,22.201,22.315,22.315,7.207,7.453,7.453,25.636,25.75,25.75,320.0,184.32
net1587,long wire,3,,112.86,149.761,121.234,149.761,56.415,35.589,56.415,,,,25.32,25.397,25.397,10.379,10.461,10.461,,,,320.0,184.32
net1840,long wire,2,net1840,109.44,88.536,53.754,88.536,61.06,37.175,61.06,114.605,91.795,114.605,17.53,17.606,17.606,11.609,11.685,11.685,18.903,19.017,19.017,319.887,92.16
net2176,long wire,3,net2176,107.73,126.509,76.546,126.509,56.184,33.783,56.184,82.045,61.374,82.045,25.558,25.747,25.747,10.725,10.801,10.801,24.82,25.05,25.05,320.0,92.16
net2422,long wire,3,net2422,132.81,111.857,75.49,111.857,77.053,39.554,77.053,82.705,52.96,82.705,42.546,46.854,46.854,15.711,17.983,17.983,21.015,22.569,22.569,320.0,184.32
net261,long wire,3,,117.42,80.753,74.791,80.753,70.453,38.648,70.453,,,,33.64,36.206,36.206,13.677,14.793,14.793,,,,320.0,368.64
net3068,long wire,3,net3068,111.72,129.841,95.741,129.841,31.376,21.986,31.376,70.559,37.964,70.559,25.088,25.211,25.211,10.762,11.008,11.008,9.771,9.94,9.94,320.0,92.16
net3919,long wire,2,,108.3,118.604,71.327,118.604,50.201,27.96,50.201,,,,23.878,23.955,23.955,10.001,10.077,10.077,,,,320.0,92.16
net4455,long wire,2,,116.28,151.296,123.553,151.296,39.952,28.341,39.952,,,,25.132,25.214,25.214,15.014,15.26,15.26,,,,320.0,184.32
net4578,long wire,2,net4572,111.72,142.366,113.777,142.366,62.282,39.79,62.282,101.411,74.331,101.411,19.766,19.842,19.842,11.316,11.393,11.393,20.081,20.195,20.195,320.0,92.16
net604,long wire,3,,114.57,114.166,74.899,114.166,51.675,27.595,51.675,,,,21.095,21.209,21.209,7.253,7.329,7.329,,,,320.0,92.16
_00075_,allowance,3,_00075_,131.1,211.675,181.12,211.675,49.776,27.596,49.776,60.775,30.845,60.775,30.037,30.264,30.264,10.033,10.147,10.147,3.874,4.1,4.1,320.0,184.32
_06975_,allowance,2,_06975_,13.68,159.051,86.191,159.051,66.703,36.532,66.703,131.577,70.637,131.577,12.406,14.557,14.557,10.289,12.135,12.135,9.993,11.732,11.732,320.0,46.08
_08622_,allowance,2,_08808_,49.59,193.182,95.833,193.182,47.625,24.39,47.625,24.939,12.022,24.939,14.863,14.94,14.94,9.355,9.431,9.431,1.017,1.094,1.094,320.0,46.08
_08726_,allowance,2,_08912_,57.57,175.663,85.299,175.663,53.73,29.827,53.73,30.406,15.751,30.406,13.692,13.845,13.845,10.786,10.862,10.862,1.791,2.089,2.089,320.0,46.08
net1026,allowance,3,net1026,106.59,162.957,134.76,162.957,49.389,26.257,49.389,148.284,86.007,148.284,21.0,21.115,21.115,6.895,6.971,6.971,20.54,20.651,20.651,320.0,92.16
net1362,allowance,3,net1362,110.58,172.276,147.047,172.276,28.408,18.894,28.408,108.854,66.107,108.854,24.168,24.245,24.245,8.858,9.087,9.087,21.338,21.453,21.453,320.0,184.32
net1550,allowance,3,,110.01,175.078,145.305,175.078,48.163,26.791,48.163,,,,28.33,28.408,28.408,9.614,9.737,9.737,,,,320.0,184.32
net190,allowance,2,,70.68,232.643,141.937,232.643,55.391,32.747,55.391,,,,33.906,37.644,37.644,18.708,20.924,20.924,,,,320.0,92.16
net2275,allowance,2,net2275,95.19,173.359,111.311,173.359,43.297,31.18,43.297,154.29,98.315,154.29,22.322,22.405,22.405,13.298,13.528,13.528,29.596,29.782,29.782,320.0,92.16
net2633,allowance,2,net2633,71.25,167.637,79.565,167.637,76.952,41.286,76.952,159.277,74.694,159.277,25.691,25.691,25.691,14.198,14.198,14.198,35.173,35.173,35.173,320.0,92.16
net3224,allowance,2,,60.42,159.057,75.208,159.057,79.997,39.761,79.997,,,,24.574,24.574,24.574,12.618,12.618,12.618,,,,320.0,92.16
net4042,allowance,3,,111.72,190.626,154.229,190.626,58.603,31.159,58.603,,,,25.937,26.048,26.048,8.237,8.348,8.348,,,,320.0,92.16
net4561,allowance,2,net4555,94.62,181.222,126.447,181.222,42.314,26.619,42.314,123.229,91.407,123.229,21.634,21.747,21.747,10.887,11.001,11.001,23.224,23.347,23.347,320.0,92.16
net547,allowance,3,net547,114.0,168.638,145.994,168.638,62.378,33.032,62.378,97.13,85.359,97.13,24.225,24.303,24.303,8.814,8.89,8.89,27.793,27.869,27.869,320.0,184.32
net898,allowance,4,net898,120.84,207.451,178.778,207.451,56.854,29.533,56.854,109.464,76.198,109.464,29.243,29.354,29.354,8.172,8.283,8.283,21.129,24.119,24.119,320.0,184.32
_00106_,none found,2,_00106_,41.04,106.932,52.682,106.932,52.546,27.687,52.546,39.123,20.657,39.123,7.855,8.082,8.082,7.385,7.499,7.499,2.08,2.418,2.418,320.0,46.08
_04807_,none found,2,_04807_,23.94,92.666,48.428,92.666,44.21,24.276,44.21,73.491,38.442,73.491,6.698,7.451,7.451,6.439,7.192,7.192,5.025,5.788,5.788,320.0,46.08
_06110_,none found,2,_06110_,48.45,96.422,53.102,96.422,74.737,41.373,74.737,137.691,73.306,137.691,12.815,14.241,14.241,9.005,10.07,10.07,10.362,11.789,11.789,320.0,92.16
_07017_,none found,2,_07017_,15.96,90.34,46.96,90.34,42.279,22.35,42.279,137.358,72.574,137.358,6.56,7.349,7.349,6.3,7.096,7.096,10.192,11.167,11.167,320.0,46.08
_09038_,none found,2,_09223_,37.05,129.623,77.204,129.623,64.708,38.296,64.708,24.758,12.113,24.758,23.244,27.257,27.257,14.058,16.589,16.589,1.454,1.53,1.53,320.0,92.16
_10705_,none found,2,_10884_,15.39,121.514,65.88,121.514,48.374,26.379,48.374,72.828,39.121,72.828,4.86,5.46,5.46,4.578,5.179,5.179,1.85,2.26,2.26,320.0,46.08
_13653_,none found,2,_13659_,26.79,90.484,51.081,90.484,61.858,35.105,61.858,22.542,12.167,22.542,13.083,15.273,15.273,9.215,10.893,10.893,0.769,0.883,0.883,320.0,92.16
_18140_,none found,2,,3.42,109.241,57.485,109.241,63.911,33.152,63.911,,,,3.444,4.098,4.098,2.762,3.323,3.323,,,,320.0,46.08
_21379_,none found,2,,18.81,103.456,56.384,103.456,51.373,29.108,51.373,,,,8.262,9.722,9.722,7.698,9.157,9.157,,,,320.0,46.08
net1300,none found,2,,94.62,129.059,95.968,129.059,55.34,29.22,55.34,,,,20.415,20.529,20.529,8.231,8.307,8.307,,,,320.0,92.16
net18,none found,4,,69.54,86.077,63.744,86.077,61.262,34.299,61.262,,,,59.214,66.8,66.8,17.519,19.862,19.862,,,,320.0,368.64
net2295,none found,2,net2295,84.36,157.992,111.278,157.992,62.97,33.261,62.97,123.395,72.52,123.395,18.715,18.936,18.936,10.284,10.36,10.36,16.921,17.143,17.143,320.0,92.16
net271,none found,5,,78.09,112.09,99.359,112.09,54.346,29.798,54.346,,,,59.525,66.682,66.682,15.59,17.513,17.513,,,,320.0,368.64
net3247,none found,2,,88.35,88.361,54.425,88.361,52.732,30.231,52.732,,,,25.175,28.039,28.039,13.547,15.532,15.532,,,,320.0,184.32
net4469,none found,2,,95.19,88.126,53.67,88.126,61.025,35.386,61.025,,,,17.309,17.421,17.421,8.035,8.111,8.111,,,,320.0,92.16
