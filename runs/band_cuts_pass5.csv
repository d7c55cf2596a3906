x_um,at,nets,mst_edges,m2_free,m4_free,m6_free,band_free,nets_per_free,m6_north_free,m6_south_free,m2_used,m4_used,m6_used,m6_north_used,m6_south_used
10.260,,61,61,1404,1316,891,3611,0.02,859,853,5,102,44,29,35
19.950,,323,365,1404,1316,891,3611,0.09,859,853,100,188,81,43,49
23.370,vid_banks[0] W,477,477,469,439,891,1799,0.27,859,853,68,110,310,89,106
30.210,,490,491,469,439,891,1799,0.27,859,853,77,119,302,81,99
39.330,vid_banks[0] E,612,627,469,439,891,1799,0.34,859,853,104,142,362,53,69
39.900,,737,766,1559,1315,891,3765,0.20,859,853,106,274,357,52,66
50.160,,732,793,1404,1315,891,3610,0.20,859,853,210,343,212,34,44
54.720,vid_banks[1] W,660,662,469,439,891,1799,0.37,859,853,149,175,312,25,35
59.850,,654,654,469,439,891,1799,0.36,859,853,147,177,299,24,33
70.110,,719,719,469,439,891,1799,0.40,859,853,165,189,326,29,38
70.680,vid_banks[1] E,728,730,469,354,891,1714,0.42,859,853,174,187,328,28,40
79.800,,1181,1273,1404,1315,891,3610,0.33,859,853,323,541,342,22,32
90.060,,1284,1449,1404,1315,891,3610,0.36,859,853,376,611,390,17,21
99.750,,1777,1890,1404,1315,891,3610,0.49,859,853,535,755,520,17,21
110.010,,1984,2129,1404,1315,891,3610,0.55,859,853,550,805,596,77,72
117.420,remap[2] W,1987,2030,658,615,891,2164,0.92,859,853,438,464,722,88,85
120.270,,1929,1950,657,615,891,2163,0.89,859,853,398,415,648,100,107
124.830,remap[2] E,1944,1959,657,615,891,2163,0.90,859,853,408,430,675,134,133
128.250,remap[1] W,1921,1941,657,614,891,2162,0.89,859,853,444,450,684,223,219
129.960,,1911,1925,657,614,891,2162,0.88,859,853,430,465,694,218,200
135.660,remap[1] E,1990,2014,657,479,891,2027,0.98,859,853,479,439,745,211,193
140.220,,2149,2257,1404,1315,891,3610,0.60,859,853,637,831,576,142,127
149.910,,2120,2243,1404,1315,891,3610,0.59,859,853,644,888,605,49,42
160.170,,1634,1754,1404,1315,891,3610,0.45,859,853,477,711,478,23,37
169.860,,1522,1562,1404,1315,891,3610,0.42,859,853,399,630,468,28,34
176.700,remap[0] W,1576,1579,657,614,891,2162,0.73,859,853,428,420,672,34,35
180.120,,1593,1596,657,614,891,2162,0.74,859,853,443,422,670,38,31
184.110,remap[0] E,1616,1620,657,614,891,2162,0.75,859,853,424,435,700,40,28
189.810,,1690,1766,1404,1315,891,3610,0.47,859,853,437,737,523,27,25
200.070,,1719,1819,1404,1315,891,3610,0.48,859,853,512,729,512,20,23
209.760,,1924,2025,1404,1315,891,3610,0.53,859,853,544,843,551,38,20
220.020,,1860,1934,1404,1315,891,3610,0.52,859,853,461,778,531,105,32
225.150,prim[0] W,1811,1831,923,865,891,2679,0.68,859,853,397,536,609,111,35
230.280,,2115,2136,924,865,891,2680,0.79,859,853,504,588,681,278,120
239.970,,2114,2161,923,864,891,2678,0.79,859,853,488,635,707,258,122
241.110,prim[0] E,2111,2169,923,864,891,2678,0.79,859,853,496,623,707,257,126
250.230,,2183,2229,1404,1315,891,3610,0.60,859,853,603,782,564,209,95
251.940,prim[1] W,2061,2097,923,864,891,2678,0.77,859,853,517,582,693,220,106
259.920,,2091,2123,923,864,891,2678,0.78,859,853,536,634,701,171,87
267.900,prim[1] E,2074,2083,923,864,891,2678,0.77,859,853,545,622,680,168,91
270.180,,1940,1977,1404,1315,891,3610,0.54,859,853,575,727,491,131,74
279.870,,1614,1639,1404,1315,891,3610,0.45,859,853,436,647,440,85,98
290.130,,1548,1584,1404,1315,891,3610,0.43,859,853,436,632,442,58,139
299.820,,1510,1564,1404,1023,891,3318,0.46,859,853,460,570,418,64,180
310.080,,2074,2124,1404,1315,891,3610,0.57,859,853,619,663,500,122,261
311.790,vertex_blocks[0] W,1717,1765,362,339,891,1592,1.08,859,853,291,265,745,142,281
319.770,,1661,1706,362,339,891,1592,1.04,859,853,266,248,680,170,299
330.030,,1581,1599,362,265,891,1518,1.04,859,853,222,223,626,74,164
339.720,,1537,1548,362,339,891,1592,0.97,859,853,215,251,700,121,278
344.280,vertex_blocks[0] E,1525,1531,362,339,891,1592,0.96,859,853,210,254,711,102,275
347.130,vertex_blocks[1] W,1521,1524,362,274,891,1527,1.00,859,853,234,240,736,86,249
349.980,,1514,1518,362,339,891,1592,0.95,859,853,224,251,714,93,257
360.240,,1479,1479,362,264,891,1517,0.97,859,853,277,242,686,53,230
369.930,,1433,1433,362,339,891,1592,0.90,859,853,280,255,695,36,193
379.620,vertex_blocks[1] E,1406,1408,362,339,891,1592,0.88,859,853,267,247,732,30,144
380.190,,1590,1592,1577,1315,891,3783,0.42,859,853,261,733,688,30,142
389.880,,907,937,1404,1315,891,3610,0.25,859,853,248,394,270,16,59
400.140,,1038,1087,1404,1315,891,3610,0.29,859,853,263,480,299,22,19
409.830,,1307,1334,1404,1315,891,3610,0.36,859,853,374,577,359,28,33
420.090,,1211,1232,1404,1315,891,3610,0.34,859,853,365,512,346,39,49
429.780,,1417,1457,1404,1315,891,3610,0.39,859,853,411,633,421,52,67
440.040,,325,331,1404,1316,891,3611,0.09,859,853,59,247,122,18,21
449.730,,234,234,1404,1316,891,3611,0.06,859,853,53,152,97,25,21
