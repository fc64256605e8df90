run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-power-grid-hang,floorplan (stopped),,,,,,
003-first-placement LANES 8,place,0.00,0.00,,,,1158384
003-first-placement LANES 16,place,0.00,0.00,,,,1226065
004-clock-tree-trial,cts,0.00,0.00,0.05,,,1299437
005-first-route,final,0.565,0.00,-0.121,0,not finished,1305969
006-second-tree-route,detailed route (stopped),0.11,0.00,0.05,0,,1306603
007-clean-route base,final,0.410,0.00,0.041,0,1 (NW.b1),1335127
007-clean-route eco,eco,0.403,0.00,0.041,0,not finished,1335161
008-row-halo base,final,0.851,0.00,0.016,0,NW table 0 (kit nwell rules only),1338443
008-row-halo eco,eco,0.858,0.00,0.042,0,0,1338491
009-register-pairing base,final,0.695,0.00,-0.001,0,not run,1334630
009-register-pairing eco,eco (stopped: shift removal),0.562,0.00,-0.004,0,not run,
010-release base,final,0.753,0.00,-0.008,0,not run,1334670
010-release eco,eco,0.593,0.00,0.035,0,0,1334751
011-release base,final,0.815,0.00,-0.010,0,not run,1328377
011-release eco,eco,0.814,0.00,0.031,0,0,1328455
012-grade-135-timing,sta of run 011 at 7.407 ns,-0.474,-13.67,,,,
013-grade-135-first-flow base,final,0.024,0.00,0.013,0,not run,1306456
013-grade-135-first-flow eco,eco,0.025,0.00,0.012,0,not run,1306555
014-sram-clock-lead base,final,0.009,0.00,0.005,0,not run,1307918
014-sram-clock-lead eco,eco,0.036,0.00,0.012,0,not run,1308014
015-release base,final,0.009,0.00,0.005,0,not run,1307918
015-release eco,eco,0.036,0.00,0.012,0,0,1308014
016-release base,final,0.124,0.00,-0.048,0,not run,1304928
016-release eco (first attempt),eco (stopped: slew),0.124,0.00,0.011,0,not run,
016-release eco,eco,0.124,0.00,0.011,0,0,1305280
017-release base,final,0.124,0.00,-0.048,0,not run,1304928
017-release eco,eco,0.124,0.00,0.011,0,0,1305280
018-grade-115 base,final,0.629,0.00,-0.008,0,not run,1305358
018-grade-115 eco,eco,0.634,0.00,0.012,0,0,1305499
