[power]
# the chip's TopMetal2 straps alternate VDD and VSS every 75 um, so each net is fed every 150 um
# where they cross its 42 TopMetal1 straps
# feed points written by scripts/feed_points.py --core-right 3179.52 --core-top 1992.06
sources.VDD = [
  ["TopMetal1", 33.96, 60.0], ["TopMetal1", 109.56, 60.0], ["TopMetal1", 185.16, 60.0], ["TopMetal1", 260.76, 60.0],
  ["TopMetal1", 336.36, 60.0], ["TopMetal1", 411.96, 60.0], ["TopMetal1", 487.56, 60.0], ["TopMetal1", 563.16, 60.0],
  ["TopMetal1", 638.76, 60.0], ["TopMetal1", 714.36, 60.0], ["TopMetal1", 789.96, 60.0], ["TopMetal1", 865.56, 60.0],
  ["TopMetal1", 941.16, 60.0], ["TopMetal1", 1016.76, 60.0], ["TopMetal1", 1092.36, 60.0], ["TopMetal1", 1167.96, 60.0],
  ["TopMetal1", 1243.56, 60.0], ["TopMetal1", 1319.16, 60.0], ["TopMetal1", 1394.76, 60.0], ["TopMetal1", 1470.36, 60.0],
  ["TopMetal1", 1545.96, 60.0], ["TopMetal1", 1621.56, 60.0], ["TopMetal1", 1697.16, 60.0], ["TopMetal1", 1772.76, 60.0],
  ["TopMetal1", 1848.36, 60.0], ["TopMetal1", 1923.96, 60.0], ["TopMetal1", 1999.56, 60.0], ["TopMetal1", 2075.16, 60.0],
  ["TopMetal1", 2150.76, 60.0], ["TopMetal1", 2226.36, 60.0], ["TopMetal1", 2301.96, 60.0], ["TopMetal1", 2377.56, 60.0],
  ["TopMetal1", 2453.16, 60.0], ["TopMetal1", 2528.76, 60.0], ["TopMetal1", 2604.36, 60.0], ["TopMetal1", 2679.96, 60.0],
  ["TopMetal1", 2755.56, 60.0], ["TopMetal1", 2831.16, 60.0], ["TopMetal1", 2906.76, 60.0], ["TopMetal1", 2982.36, 60.0],
  ["TopMetal1", 3057.96, 60.0], ["TopMetal1", 3133.56, 60.0], ["TopMetal1", 33.96, 210.0], ["TopMetal1", 109.56, 210.0],
  ["TopMetal1", 185.16, 210.0], ["TopMetal1", 260.76, 210.0], ["TopMetal1", 336.36, 210.0], ["TopMetal1", 411.96, 210.0],
  ["TopMetal1", 487.56, 210.0], ["TopMetal1", 563.16, 210.0], ["TopMetal1", 638.76, 210.0], ["TopMetal1", 714.36, 210.0],
  ["TopMetal1", 789.96, 210.0], ["TopMetal1", 865.56, 210.0], ["TopMetal1", 941.16, 210.0], ["TopMetal1", 1016.76, 210.0],
  ["TopMetal1", 1092.36, 210.0], ["TopMetal1", 1167.96, 210.0], ["TopMetal1", 1243.56, 210.0], ["TopMetal1", 1319.16, 210.0],
  ["TopMetal1", 1394.76, 210.0], ["TopMetal1", 1470.36, 210.0], ["TopMetal1", 1545.96, 210.0], ["TopMetal1", 1621.56, 210.0],
  ["TopMetal1", 1697.16, 210.0], ["TopMetal1", 1772.76, 210.0], ["TopMetal1", 1848.36, 210.0], ["TopMetal1", 1923.96, 210.0],
  ["TopMetal1", 1999.56, 210.0], ["TopMetal1", 2075.16, 210.0], ["TopMetal1", 2150.76, 210.0], ["TopMetal1", 2226.36, 210.0],
  ["TopMetal1", 2301.96, 210.0], ["TopMetal1", 2377.56, 210.0], ["TopMetal1", 2453.16, 210.0], ["TopMetal1", 2528.76, 210.0],
  ["TopMetal1", 2604.36, 210.0], ["TopMetal1", 2679.96, 210.0], ["TopMetal1", 2755.56, 210.0], ["TopMetal1", 2831.16, 210.0],
  ["TopMetal1", 2906.76, 210.0], ["TopMetal1", 2982.36, 210.0], ["TopMetal1", 3057.96, 210.0], ["TopMetal1", 3133.56, 210.0],
  ["TopMetal1", 33.96, 360.0], ["TopMetal1", 109.56, 360.0], ["TopMetal1", 185.16, 360.0], ["TopMetal1", 260.76, 360.0],
  ["TopMetal1", 336.36, 360.0], ["TopMetal1", 411.96, 360.0], ["TopMetal1", 487.56, 360.0], ["TopMetal1", 563.16, 360.0],
  ["TopMetal1", 638.76, 360.0], ["TopMetal1", 714.36, 360.0], ["TopMetal1", 789.96, 360.0], ["TopMetal1", 865.56, 360.0],
  ["TopMetal1", 941.16, 360.0], ["TopMetal1", 1016.76, 360.0], ["TopMetal1", 1092.36, 360.0], ["TopMetal1", 1167.96, 360.0],
  ["TopMetal1", 1243.56, 360.0], ["TopMetal1", 1319.16, 360.0], ["TopMetal1", 1394.76, 360.0], ["TopMetal1", 1470.36, 360.0],
  ["TopMetal1", 1545.96, 360.0], ["TopMetal1", 1621.56, 360.0], ["TopMetal1", 1697.16, 360.0], ["TopMetal1", 1772.76, 360.0],
  ["TopMetal1", 1848.36, 360.0], ["TopMetal1", 1923.96, 360.0], ["TopMetal1", 1999.56, 360.0], ["TopMetal1", 2075.16, 360.0],
  ["TopMetal1", 2150.76, 360.0], ["TopMetal1", 2226.36, 360.0], ["TopMetal1", 2301.96, 360.0], ["TopMetal1", 2377.56, 360.0],
  ["TopMetal1", 2453.16, 360.0], ["TopMetal1", 2528.76, 360.0], ["TopMetal1", 2604.36, 360.0], ["TopMetal1", 2679.96, 360.0],
  ["TopMetal1", 2755.56, 360.0], ["TopMetal1", 2831.16, 360.0], ["TopMetal1", 2906.76, 360.0], ["TopMetal1", 2982.36, 360.0],
  ["TopMetal1", 3057.96, 360.0], ["TopMetal1", 3133.56, 360.0], ["TopMetal1", 33.96, 510.0], ["TopMetal1", 109.56, 510.0],
  ["TopMetal1", 185.16, 510.0], ["TopMetal1", 260.76, 510.0], ["TopMetal1", 336.36, 510.0], ["TopMetal1", 411.96, 510.0],
  ["TopMetal1", 487.56, 510.0], ["TopMetal1", 563.16, 510.0], ["TopMetal1", 638.76, 510.0], ["TopMetal1", 714.36, 510.0],
  ["TopMetal1", 789.96, 510.0], ["TopMetal1", 865.56, 510.0], ["TopMetal1", 941.16, 510.0], ["TopMetal1", 1016.76, 510.0],
  ["TopMetal1", 1092.36, 510.0], ["TopMetal1", 1167.96, 510.0], ["TopMetal1", 1243.56, 510.0], ["TopMetal1", 1319.16, 510.0],
  ["TopMetal1", 1394.76, 510.0], ["TopMetal1", 1470.36, 510.0], ["TopMetal1", 1545.96, 510.0], ["TopMetal1", 1621.56, 510.0],
  ["TopMetal1", 1697.16, 510.0], ["TopMetal1", 1772.76, 510.0], ["TopMetal1", 1848.36, 510.0], ["TopMetal1", 1923.96, 510.0],
  ["TopMetal1", 1999.56, 510.0], ["TopMetal1", 2075.16, 510.0], ["TopMetal1", 2150.76, 510.0], ["TopMetal1", 2226.36, 510.0],
  ["TopMetal1", 2301.96, 510.0], ["TopMetal1", 2377.56, 510.0], ["TopMetal1", 2453.16, 510.0], ["TopMetal1", 2528.76, 510.0],
  ["TopMetal1", 2604.36, 510.0], ["TopMetal1", 2679.96, 510.0], ["TopMetal1", 2755.56, 510.0], ["TopMetal1", 2831.16, 510.0],
  ["TopMetal1", 2906.76, 510.0], ["TopMetal1", 2982.36, 510.0], ["TopMetal1", 3057.96, 510.0], ["TopMetal1", 3133.56, 510.0],
  ["TopMetal1", 33.96, 660.0], ["TopMetal1", 109.56, 660.0], ["TopMetal1", 185.16, 660.0], ["TopMetal1", 260.76, 660.0],
  ["TopMetal1", 336.36, 660.0], ["TopMetal1", 411.96, 660.0], ["TopMetal1", 487.56, 660.0], ["TopMetal1", 563.16, 660.0],
  ["TopMetal1", 638.76, 660.0], ["TopMetal1", 714.36, 660.0], ["TopMetal1", 789.96, 660.0], ["TopMetal1", 865.56, 660.0],
  ["TopMetal1", 941.16, 660.0], ["TopMetal1", 1016.76, 660.0], ["TopMetal1", 1092.36, 660.0], ["TopMetal1", 1167.96, 660.0],
  ["TopMetal1", 1243.56, 660.0], ["TopMetal1", 1319.16, 660.0], ["TopMetal1", 1394.76, 660.0], ["TopMetal1", 1470.36, 660.0],
  ["TopMetal1", 1545.96, 660.0], ["TopMetal1", 1621.56, 660.0], ["TopMetal1", 1697.16, 660.0], ["TopMetal1", 1772.76, 660.0],
  ["TopMetal1", 1848.36, 660.0], ["TopMetal1", 1923.96, 660.0], ["TopMetal1", 1999.56, 660.0], ["TopMetal1", 2075.16, 660.0],
  ["TopMetal1", 2150.76, 660.0], ["TopMetal1", 2226.36, 660.0], ["TopMetal1", 2301.96, 660.0], ["TopMetal1", 2377.56, 660.0],
  ["TopMetal1", 2453.16, 660.0], ["TopMetal1", 2528.76, 660.0], ["TopMetal1", 2604.36, 660.0], ["TopMetal1", 2679.96, 660.0],
  ["TopMetal1", 2755.56, 660.0], ["TopMetal1", 2831.16, 660.0], ["TopMetal1", 2906.76, 660.0], ["TopMetal1", 2982.36, 660.0],
  ["TopMetal1", 3057.96, 660.0], ["TopMetal1", 3133.56, 660.0], ["TopMetal1", 33.96, 810.0], ["TopMetal1", 109.56, 810.0],
  ["TopMetal1", 185.16, 810.0], ["TopMetal1", 260.76, 810.0], ["TopMetal1", 336.36, 810.0], ["TopMetal1", 411.96, 810.0],
  ["TopMetal1", 487.56, 810.0], ["TopMetal1", 563.16, 810.0], ["TopMetal1", 638.76, 810.0], ["TopMetal1", 714.36, 810.0],
  ["TopMetal1", 789.96, 810.0], ["TopMetal1", 865.56, 810.0], ["TopMetal1", 941.16, 810.0], ["TopMetal1", 1016.76, 810.0],
  ["TopMetal1", 1092.36, 810.0], ["TopMetal1", 1167.96, 810.0], ["TopMetal1", 1243.56, 810.0], ["TopMetal1", 1319.16, 810.0],
  ["TopMetal1", 1394.76, 810.0], ["TopMetal1", 1470.36, 810.0], ["TopMetal1", 1545.96, 810.0], ["TopMetal1", 1621.56, 810.0],
  ["TopMetal1", 1697.16, 810.0], ["TopMetal1", 1772.76, 810.0], ["TopMetal1", 1848.36, 810.0], ["TopMetal1", 1923.96, 810.0],
  ["TopMetal1", 1999.56, 810.0], ["TopMetal1", 2075.16, 810.0], ["TopMetal1", 2150.76, 810.0], ["TopMetal1", 2226.36, 810.0],
  ["TopMetal1", 2301.96, 810.0], ["TopMetal1", 2377.56, 810.0], ["TopMetal1", 2453.16, 810.0], ["TopMetal1", 2528.76, 810.0],
  ["TopMetal1", 2604.36, 810.0], ["TopMetal1", 2679.96, 810.0], ["TopMetal1", 2755.56, 810.0], ["TopMetal1", 2831.16, 810.0],
  ["TopMetal1", 2906.76, 810.0], ["TopMetal1", 2982.36, 810.0], ["TopMetal1", 3057.96, 810.0], ["TopMetal1", 3133.56, 810.0],
  ["TopMetal1", 33.96, 960.0], ["TopMetal1", 109.56, 960.0], ["TopMetal1", 185.16, 960.0], ["TopMetal1", 260.76, 960.0],
  ["TopMetal1", 336.36, 960.0], ["TopMetal1", 411.96, 960.0], ["TopMetal1", 487.56, 960.0], ["TopMetal1", 563.16, 960.0],
  ["TopMetal1", 638.76, 960.0], ["TopMetal1", 714.36, 960.0], ["TopMetal1", 789.96, 960.0], ["TopMetal1", 865.56, 960.0],
  ["TopMetal1", 941.16, 960.0], ["TopMetal1", 1016.76, 960.0], ["TopMetal1", 1092.36, 960.0], ["TopMetal1", 1167.96, 960.0],
  ["TopMetal1", 1243.56, 960.0], ["TopMetal1", 1319.16, 960.0], ["TopMetal1", 1394.76, 960.0], ["TopMetal1", 1470.36, 960.0],
  ["TopMetal1", 1545.96, 960.0], ["TopMetal1", 1621.56, 960.0], ["TopMetal1", 1697.16, 960.0], ["TopMetal1", 1772.76, 960.0],
  ["TopMetal1", 1848.36, 960.0], ["TopMetal1", 1923.96, 960.0], ["TopMetal1", 1999.56, 960.0], ["TopMetal1", 2075.16, 960.0],
  ["TopMetal1", 2150.76, 960.0], ["TopMetal1", 2226.36, 960.0], ["TopMetal1", 2301.96, 960.0], ["TopMetal1", 2377.56, 960.0],
  ["TopMetal1", 2453.16, 960.0], ["TopMetal1", 2528.76, 960.0], ["TopMetal1", 2604.36, 960.0], ["TopMetal1", 2679.96, 960.0],
  ["TopMetal1", 2755.56, 960.0], ["TopMetal1", 2831.16, 960.0], ["TopMetal1", 2906.76, 960.0], ["TopMetal1", 2982.36, 960.0],
  ["TopMetal1", 3057.96, 960.0], ["TopMetal1", 3133.56, 960.0], ["TopMetal1", 33.96, 1110.0], ["TopMetal1", 109.56, 1110.0],
  ["TopMetal1", 185.16, 1110.0], ["TopMetal1", 260.76, 1110.0], ["TopMetal1", 336.36, 1110.0], ["TopMetal1", 411.96, 1110.0],
  ["TopMetal1", 487.56, 1110.0], ["TopMetal1", 563.16, 1110.0], ["TopMetal1", 638.76, 1110.0], ["TopMetal1", 714.36, 1110.0],
  ["TopMetal1", 789.96, 1110.0], ["TopMetal1", 865.56, 1110.0], ["TopMetal1", 941.16, 1110.0], ["TopMetal1", 1016.76, 1110.0],
  ["TopMetal1", 1092.36, 1110.0], ["TopMetal1", 1167.96, 1110.0], ["TopMetal1", 1243.56, 1110.0], ["TopMetal1", 1319.16, 1110.0],
  ["TopMetal1", 1394.76, 1110.0], ["TopMetal1", 1470.36, 1110.0], ["TopMetal1", 1545.96, 1110.0], ["TopMetal1", 1621.56, 1110.0],
  ["TopMetal1", 1697.16, 1110.0], ["TopMetal1", 1772.76, 1110.0], ["TopMetal1", 1848.36, 1110.0], ["TopMetal1", 1923.96, 1110.0],
  ["TopMetal1", 1999.56, 1110.0], ["TopMetal1", 2075.16, 1110.0], ["TopMetal1", 2150.76, 1110.0], ["TopMetal1", 2226.36, 1110.0],
  ["TopMetal1", 2301.96, 1110.0], ["TopMetal1", 2377.56, 1110.0], ["TopMetal1", 2453.16, 1110.0], ["TopMetal1", 2528.76, 1110.0],
  ["TopMetal1", 2604.36, 1110.0], ["TopMetal1", 2679.96, 1110.0], ["TopMetal1", 2755.56, 1110.0], ["TopMetal1", 2831.16, 1110.0],
  ["TopMetal1", 2906.76, 1110.0], ["TopMetal1", 2982.36, 1110.0], ["TopMetal1", 3057.96, 1110.0], ["TopMetal1", 3133.56, 1110.0],
  ["TopMetal1", 33.96, 1260.0], ["TopMetal1", 109.56, 1260.0], ["TopMetal1", 185.16, 1260.0], ["TopMetal1", 260.76, 1260.0],
  ["TopMetal1", 336.36, 1260.0], ["TopMetal1", 411.96, 1260.0], ["TopMetal1", 487.56, 1260.0], ["TopMetal1", 563.16, 1260.0],
  ["TopMetal1", 638.76, 1260.0], ["TopMetal1", 714.36, 1260.0], ["TopMetal1", 789.96, 1260.0], ["TopMetal1", 865.56, 1260.0],
  ["TopMetal1", 941.16, 1260.0], ["TopMetal1", 1016.76, 1260.0], ["TopMetal1", 1092.36, 1260.0], ["TopMetal1", 1167.96, 1260.0],
  ["TopMetal1", 1243.56, 1260.0], ["TopMetal1", 1319.16, 1260.0], ["TopMetal1", 1394.76, 1260.0], ["TopMetal1", 1470.36, 1260.0],
  ["TopMetal1", 1545.96, 1260.0], ["TopMetal1", 1621.56, 1260.0], ["TopMetal1", 1697.16, 1260.0], ["TopMetal1", 1772.76, 1260.0],
  ["TopMetal1", 1848.36, 1260.0], ["TopMetal1", 1923.96, 1260.0], ["TopMetal1", 1999.56, 1260.0], ["TopMetal1", 2075.16, 1260.0],
  ["TopMetal1", 2150.76, 1260.0], ["TopMetal1", 2226.36, 1260.0], ["TopMetal1", 2301.96, 1260.0], ["TopMetal1", 2377.56, 1260.0],
  ["TopMetal1", 2453.16, 1260.0], ["TopMetal1", 2528.76, 1260.0], ["TopMetal1", 2604.36, 1260.0], ["TopMetal1", 2679.96, 1260.0],
  ["TopMetal1", 2755.56, 1260.0], ["TopMetal1", 2831.16, 1260.0], ["TopMetal1", 2906.76, 1260.0], ["TopMetal1", 2982.36, 1260.0],
  ["TopMetal1", 3057.96, 1260.0], ["TopMetal1", 3133.56, 1260.0], ["TopMetal1", 33.96, 1410.0], ["TopMetal1", 109.56, 1410.0],
  ["TopMetal1", 185.16, 1410.0], ["TopMetal1", 260.76, 1410.0], ["TopMetal1", 336.36, 1410.0], ["TopMetal1", 411.96, 1410.0],
  ["TopMetal1", 487.56, 1410.0], ["TopMetal1", 563.16, 1410.0], ["TopMetal1", 638.76, 1410.0], ["TopMetal1", 714.36, 1410.0],
  ["TopMetal1", 789.96, 1410.0], ["TopMetal1", 865.56, 1410.0], ["TopMetal1", 941.16, 1410.0], ["TopMetal1", 1016.76, 1410.0],
  ["TopMetal1", 1092.36, 1410.0], ["TopMetal1", 1167.96, 1410.0], ["TopMetal1", 1243.56, 1410.0], ["TopMetal1", 1319.16, 1410.0],
  ["TopMetal1", 1394.76, 1410.0], ["TopMetal1", 1470.36, 1410.0], ["TopMetal1", 1545.96, 1410.0], ["TopMetal1", 1621.56, 1410.0],
  ["TopMetal1", 1697.16, 1410.0], ["TopMetal1", 1772.76, 1410.0], ["TopMetal1", 1848.36, 1410.0], ["TopMetal1", 1923.96, 1410.0],
  ["TopMetal1", 1999.56, 1410.0], ["TopMetal1", 2075.16, 1410.0], ["TopMetal1", 2150.76, 1410.0], ["TopMetal1", 2226.36, 1410.0],
  ["TopMetal1", 2301.96, 1410.0], ["TopMetal1", 2377.56, 1410.0], ["TopMetal1", 2453.16, 1410.0], ["TopMetal1", 2528.76, 1410.0],
  ["TopMetal1", 2604.36, 1410.0], ["TopMetal1", 2679.96, 1410.0], ["TopMetal1", 2755.56, 1410.0], ["TopMetal1", 2831.16, 1410.0],
  ["TopMetal1", 2906.76, 1410.0], ["TopMetal1", 2982.36, 1410.0], ["TopMetal1", 3057.96, 1410.0], ["TopMetal1", 3133.56, 1410.0],
  ["TopMetal1", 33.96, 1560.0], ["TopMetal1", 109.56, 1560.0], ["TopMetal1", 185.16, 1560.0], ["TopMetal1", 260.76, 1560.0],
  ["TopMetal1", 336.36, 1560.0], ["TopMetal1", 411.96, 1560.0], ["TopMetal1", 487.56, 1560.0], ["TopMetal1", 563.16, 1560.0],
  ["TopMetal1", 638.76, 1560.0], ["TopMetal1", 714.36, 1560.0], ["TopMetal1", 789.96, 1560.0], ["TopMetal1", 865.56, 1560.0],
  ["TopMetal1", 941.16, 1560.0], ["TopMetal1", 1016.76, 1560.0], ["TopMetal1", 1092.36, 1560.0], ["TopMetal1", 1167.96, 1560.0],
  ["TopMetal1", 1243.56, 1560.0], ["TopMetal1", 1319.16, 1560.0], ["TopMetal1", 1394.76, 1560.0], ["TopMetal1", 1470.36, 1560.0],
  ["TopMetal1", 1545.96, 1560.0], ["TopMetal1", 1621.56, 1560.0], ["TopMetal1", 1697.16, 1560.0], ["TopMetal1", 1772.76, 1560.0],
  ["TopMetal1", 1848.36, 1560.0], ["TopMetal1", 1923.96, 1560.0], ["TopMetal1", 1999.56, 1560.0], ["TopMetal1", 2075.16, 1560.0],
  ["TopMetal1", 2150.76, 1560.0], ["TopMetal1", 2226.36, 1560.0], ["TopMetal1", 2301.96, 1560.0], ["TopMetal1", 2377.56, 1560.0],
  ["TopMetal1", 2453.16, 1560.0], ["TopMetal1", 2528.76, 1560.0], ["TopMetal1", 2604.36, 1560.0], ["TopMetal1", 2679.96, 1560.0],
  ["TopMetal1", 2755.56, 1560.0], ["TopMetal1", 2831.16, 1560.0], ["TopMetal1", 2906.76, 1560.0], ["TopMetal1", 2982.36, 1560.0],
  ["TopMetal1", 3057.96, 1560.0], ["TopMetal1", 3133.56, 1560.0], ["TopMetal1", 33.96, 1710.0], ["TopMetal1", 109.56, 1710.0],
  ["TopMetal1", 185.16, 1710.0], ["TopMetal1", 260.76, 1710.0], ["TopMetal1", 336.36, 1710.0], ["TopMetal1", 411.96, 1710.0],
  ["TopMetal1", 487.56, 1710.0], ["TopMetal1", 563.16, 1710.0], ["TopMetal1", 638.76, 1710.0], ["TopMetal1", 714.36, 1710.0],
  ["TopMetal1", 789.96, 1710.0], ["TopMetal1", 865.56, 1710.0], ["TopMetal1", 941.16, 1710.0], ["TopMetal1", 1016.76, 1710.0],
  ["TopMetal1", 1092.36, 1710.0], ["TopMetal1", 1167.96, 1710.0], ["TopMetal1", 1243.56, 1710.0], ["TopMetal1", 1319.16, 1710.0],
  ["TopMetal1", 1394.76, 1710.0], ["TopMetal1", 1470.36, 1710.0], ["TopMetal1", 1545.96, 1710.0], ["TopMetal1", 1621.56, 1710.0],
  ["TopMetal1", 1697.16, 1710.0], ["TopMetal1", 1772.76, 1710.0], ["TopMetal1", 1848.36, 1710.0], ["TopMetal1", 1923.96, 1710.0],
  ["TopMetal1", 1999.56, 1710.0], ["TopMetal1", 2075.16, 1710.0], ["TopMetal1", 2150.76, 1710.0], ["TopMetal1", 2226.36, 1710.0],
  ["TopMetal1", 2301.96, 1710.0], ["TopMetal1", 2377.56, 1710.0], ["TopMetal1", 2453.16, 1710.0], ["TopMetal1", 2528.76, 1710.0],
  ["TopMetal1", 2604.36, 1710.0], ["TopMetal1", 2679.96, 1710.0], ["TopMetal1", 2755.56, 1710.0], ["TopMetal1", 2831.16, 1710.0],
  ["TopMetal1", 2906.76, 1710.0], ["TopMetal1", 2982.36, 1710.0], ["TopMetal1", 3057.96, 1710.0], ["TopMetal1", 3133.56, 1710.0],
  ["TopMetal1", 33.96, 1860.0], ["TopMetal1", 109.56, 1860.0], ["TopMetal1", 185.16, 1860.0], ["TopMetal1", 260.76, 1860.0],
  ["TopMetal1", 336.36, 1860.0], ["TopMetal1", 411.96, 1860.0], ["TopMetal1", 487.56, 1860.0], ["TopMetal1", 563.16, 1860.0],
  ["TopMetal1", 638.76, 1860.0], ["TopMetal1", 714.36, 1860.0], ["TopMetal1", 789.96, 1860.0], ["TopMetal1", 865.56, 1860.0],
  ["TopMetal1", 941.16, 1860.0], ["TopMetal1", 1016.76, 1860.0], ["TopMetal1", 1092.36, 1860.0], ["TopMetal1", 1167.96, 1860.0],
  ["TopMetal1", 1243.56, 1860.0], ["TopMetal1", 1319.16, 1860.0], ["TopMetal1", 1394.76, 1860.0], ["TopMetal1", 1470.36, 1860.0],
  ["TopMetal1", 1545.96, 1860.0], ["TopMetal1", 1621.56, 1860.0], ["TopMetal1", 1697.16, 1860.0], ["TopMetal1", 1772.76, 1860.0],
  ["TopMetal1", 1848.36, 1860.0], ["TopMetal1", 1923.96, 1860.0], ["TopMetal1", 1999.56, 1860.0], ["TopMetal1", 2075.16, 1860.0],
  ["TopMetal1", 2150.76, 1860.0], ["TopMetal1", 2226.36, 1860.0], ["TopMetal1", 2301.96, 1860.0], ["TopMetal1", 2377.56, 1860.0],
  ["TopMetal1", 2453.16, 1860.0], ["TopMetal1", 2528.76, 1860.0], ["TopMetal1", 2604.36, 1860.0], ["TopMetal1", 2679.96, 1860.0],
  ["TopMetal1", 2755.56, 1860.0], ["TopMetal1", 2831.16, 1860.0], ["TopMetal1", 2906.76, 1860.0], ["TopMetal1", 2982.36, 1860.0],
  ["TopMetal1", 3057.96, 1860.0], ["TopMetal1", 3133.56, 1860.0],
]
sources.VSS = [
  ["TopMetal1", 28.96, 135.0], ["TopMetal1", 104.56, 135.0], ["TopMetal1", 180.16, 135.0], ["TopMetal1", 255.76, 135.0],
  ["TopMetal1", 331.36, 135.0], ["TopMetal1", 406.96, 135.0], ["TopMetal1", 482.56, 135.0], ["TopMetal1", 558.16, 135.0],
  ["TopMetal1", 633.76, 135.0], ["TopMetal1", 709.36, 135.0], ["TopMetal1", 784.96, 135.0], ["TopMetal1", 860.56, 135.0],
  ["TopMetal1", 936.16, 135.0], ["TopMetal1", 1011.76, 135.0], ["TopMetal1", 1087.36, 135.0], ["TopMetal1", 1162.96, 135.0],
  ["TopMetal1", 1238.56, 135.0], ["TopMetal1", 1314.16, 135.0], ["TopMetal1", 1389.76, 135.0], ["TopMetal1", 1465.36, 135.0],
  ["TopMetal1", 1540.96, 135.0], ["TopMetal1", 1616.56, 135.0], ["TopMetal1", 1692.16, 135.0], ["TopMetal1", 1767.76, 135.0],
  ["TopMetal1", 1843.36, 135.0], ["TopMetal1", 1918.96, 135.0], ["TopMetal1", 1994.56, 135.0], ["TopMetal1", 2070.16, 135.0],
  ["TopMetal1", 2145.76, 135.0], ["TopMetal1", 2221.36, 135.0], ["TopMetal1", 2296.96, 135.0], ["TopMetal1", 2372.56, 135.0],
  ["TopMetal1", 2448.16, 135.0], ["TopMetal1", 2523.76, 135.0], ["TopMetal1", 2599.36, 135.0], ["TopMetal1", 2674.96, 135.0],
  ["TopMetal1", 2750.56, 135.0], ["TopMetal1", 2826.16, 135.0], ["TopMetal1", 2901.76, 135.0], ["TopMetal1", 2977.36, 135.0],
  ["TopMetal1", 3052.96, 135.0], ["TopMetal1", 3128.56, 135.0], ["TopMetal1", 28.96, 285.0], ["TopMetal1", 104.56, 285.0],
  ["TopMetal1", 180.16, 285.0], ["TopMetal1", 255.76, 285.0], ["TopMetal1", 331.36, 285.0], ["TopMetal1", 406.96, 285.0],
  ["TopMetal1", 482.56, 285.0], ["TopMetal1", 558.16, 285.0], ["TopMetal1", 633.76, 285.0], ["TopMetal1", 709.36, 285.0],
  ["TopMetal1", 784.96, 285.0], ["TopMetal1", 860.56, 285.0], ["TopMetal1", 936.16, 285.0], ["TopMetal1", 1011.76, 285.0],
  ["TopMetal1", 1087.36, 285.0], ["TopMetal1", 1162.96, 285.0], ["TopMetal1", 1238.56, 285.0], ["TopMetal1", 1314.16, 285.0],
  ["TopMetal1", 1389.76, 285.0], ["TopMetal1", 1465.36, 285.0], ["TopMetal1", 1540.96, 285.0], ["TopMetal1", 1616.56, 285.0],
  ["TopMetal1", 1692.16, 285.0], ["TopMetal1", 1767.76, 285.0], ["TopMetal1", 1843.36, 285.0], ["TopMetal1", 1918.96, 285.0],
  ["TopMetal1", 1994.56, 285.0], ["TopMetal1", 2070.16, 285.0], ["TopMetal1", 2145.76, 285.0], ["TopMetal1", 2221.36, 285.0],
  ["TopMetal1", 2296.96, 285.0], ["TopMetal1", 2372.56, 285.0], ["TopMetal1", 2448.16, 285.0], ["TopMetal1", 2523.76, 285.0],
  ["TopMetal1", 2599.36, 285.0], ["TopMetal1", 2674.96, 285.0], ["TopMetal1", 2750.56, 285.0], ["TopMetal1", 2826.16, 285.0],
  ["TopMetal1", 2901.76, 285.0], ["TopMetal1", 2977.36, 285.0], ["TopMetal1", 3052.96, 285.0], ["TopMetal1", 3128.56, 285.0],
  ["TopMetal1", 28.96, 435.0], ["TopMetal1", 104.56, 435.0], ["TopMetal1", 180.16, 435.0], ["TopMetal1", 255.76, 435.0],
  ["TopMetal1", 331.36, 435.0], ["TopMetal1", 406.96, 435.0], ["TopMetal1", 482.56, 435.0], ["TopMetal1", 558.16, 435.0],
  ["TopMetal1", 633.76, 435.0], ["TopMetal1", 709.36, 435.0], ["TopMetal1", 784.96, 435.0], ["TopMetal1", 860.56, 435.0],
  ["TopMetal1", 936.16, 435.0], ["TopMetal1", 1011.76, 435.0], ["TopMetal1", 1087.36, 435.0], ["TopMetal1", 1162.96, 435.0],
  ["TopMetal1", 1238.56, 435.0], ["TopMetal1", 1314.16, 435.0], ["TopMetal1", 1389.76, 435.0], ["TopMetal1", 1465.36, 435.0],
  ["TopMetal1", 1540.96, 435.0], ["TopMetal1", 1616.56, 435.0], ["TopMetal1", 1692.16, 435.0], ["TopMetal1", 1767.76, 435.0],
  ["TopMetal1", 1843.36, 435.0], ["TopMetal1", 1918.96, 435.0], ["TopMetal1", 1994.56, 435.0], ["TopMetal1", 2070.16, 435.0],
  ["TopMetal1", 2145.76, 435.0], ["TopMetal1", 2221.36, 435.0], ["TopMetal1", 2296.96, 435.0], ["TopMetal1", 2372.56, 435.0],
  ["TopMetal1", 2448.16, 435.0], ["TopMetal1", 2523.76, 435.0], ["TopMetal1", 2599.36, 435.0], ["TopMetal1", 2674.96, 435.0],
  ["TopMetal1", 2750.56, 435.0], ["TopMetal1", 2826.16, 435.0], ["TopMetal1", 2901.76, 435.0], ["TopMetal1", 2977.36, 435.0],
  ["TopMetal1", 3052.96, 435.0], ["TopMetal1", 3128.56, 435.0], ["TopMetal1", 28.96, 585.0], ["TopMetal1", 104.56, 585.0],
  ["TopMetal1", 180.16, 585.0], ["TopMetal1", 255.76, 585.0], ["TopMetal1", 331.36, 585.0], ["TopMetal1", 406.96, 585.0],
  ["TopMetal1", 482.56, 585.0], ["TopMetal1", 558.16, 585.0], ["TopMetal1", 633.76, 585.0], ["TopMetal1", 709.36, 585.0],
  ["TopMetal1", 784.96, 585.0], ["TopMetal1", 860.56, 585.0], ["TopMetal1", 936.16, 585.0], ["TopMetal1", 1011.76, 585.0],
  ["TopMetal1", 1087.36, 585.0], ["TopMetal1", 1162.96, 585.0], ["TopMetal1", 1238.56, 585.0], ["TopMetal1", 1314.16, 585.0],
  ["TopMetal1", 1389.76, 585.0], ["TopMetal1", 1465.36, 585.0], ["TopMetal1", 1540.96, 585.0], ["TopMetal1", 1616.56, 585.0],
  ["TopMetal1", 1692.16, 585.0], ["TopMetal1", 1767.76, 585.0], ["TopMetal1", 1843.36, 585.0], ["TopMetal1", 1918.96, 585.0],
  ["TopMetal1", 1994.56, 585.0], ["TopMetal1", 2070.16, 585.0], ["TopMetal1", 2145.76, 585.0], ["TopMetal1", 2221.36, 585.0],
  ["TopMetal1", 2296.96, 585.0], ["TopMetal1", 2372.56, 585.0], ["TopMetal1", 2448.16, 585.0], ["TopMetal1", 2523.76, 585.0],
  ["TopMetal1", 2599.36, 585.0], ["TopMetal1", 2674.96, 585.0], ["TopMetal1", 2750.56, 585.0], ["TopMetal1", 2826.16, 585.0],
  ["TopMetal1", 2901.76, 585.0], ["TopMetal1", 2977.36, 585.0], ["TopMetal1", 3052.96, 585.0], ["TopMetal1", 3128.56, 585.0],
  ["TopMetal1", 28.96, 735.0], ["TopMetal1", 104.56, 735.0], ["TopMetal1", 180.16, 735.0], ["TopMetal1", 255.76, 735.0],
  ["TopMetal1", 331.36, 735.0], ["TopMetal1", 406.96, 735.0], ["TopMetal1", 482.56, 735.0], ["TopMetal1", 558.16, 735.0],
  ["TopMetal1", 633.76, 735.0], ["TopMetal1", 709.36, 735.0], ["TopMetal1", 784.96, 735.0], ["TopMetal1", 860.56, 735.0],
  ["TopMetal1", 936.16, 735.0], ["TopMetal1", 1011.76, 735.0], ["TopMetal1", 1087.36, 735.0], ["TopMetal1", 1162.96, 735.0],
  ["TopMetal1", 1238.56, 735.0], ["TopMetal1", 1314.16, 735.0], ["TopMetal1", 1389.76, 735.0], ["TopMetal1", 1465.36, 735.0],
  ["TopMetal1", 1540.96, 735.0], ["TopMetal1", 1616.56, 735.0], ["TopMetal1", 1692.16, 735.0], ["TopMetal1", 1767.76, 735.0],
  ["TopMetal1", 1843.36, 735.0], ["TopMetal1", 1918.96, 735.0], ["TopMetal1", 1994.56, 735.0], ["TopMetal1", 2070.16, 735.0],
  ["TopMetal1", 2145.76, 735.0], ["TopMetal1", 2221.36, 735.0], ["TopMetal1", 2296.96, 735.0], ["TopMetal1", 2372.56, 735.0],
  ["TopMetal1", 2448.16, 735.0], ["TopMetal1", 2523.76, 735.0], ["TopMetal1", 2599.36, 735.0], ["TopMetal1", 2674.96, 735.0],
  ["TopMetal1", 2750.56, 735.0], ["TopMetal1", 2826.16, 735.0], ["TopMetal1", 2901.76, 735.0], ["TopMetal1", 2977.36, 735.0],
  ["TopMetal1", 3052.96, 735.0], ["TopMetal1", 3128.56, 735.0], ["TopMetal1", 28.96, 885.0], ["TopMetal1", 104.56, 885.0],
  ["TopMetal1", 180.16, 885.0], ["TopMetal1", 255.76, 885.0], ["TopMetal1", 331.36, 885.0], ["TopMetal1", 406.96, 885.0],
  ["TopMetal1", 482.56, 885.0], ["TopMetal1", 558.16, 885.0], ["TopMetal1", 633.76, 885.0], ["TopMetal1", 709.36, 885.0],
  ["TopMetal1", 784.96, 885.0], ["TopMetal1", 860.56, 885.0], ["TopMetal1", 936.16, 885.0], ["TopMetal1", 1011.76, 885.0],
  ["TopMetal1", 1087.36, 885.0], ["TopMetal1", 1162.96, 885.0], ["TopMetal1", 1238.56, 885.0], ["TopMetal1", 1314.16, 885.0],
  ["TopMetal1", 1389.76, 885.0], ["TopMetal1", 1465.36, 885.0], ["TopMetal1", 1540.96, 885.0], ["TopMetal1", 1616.56, 885.0],
  ["TopMetal1", 1692.16, 885.0], ["TopMetal1", 1767.76, 885.0], ["TopMetal1", 1843.36, 885.0], ["TopMetal1", 1918.96, 885.0],
  ["TopMetal1", 1994.56, 885.0], ["TopMetal1", 2070.16, 885.0], ["TopMetal1", 2145.76, 885.0], ["TopMetal1", 2221.36, 885.0],
  ["TopMetal1", 2296.96, 885.0], ["TopMetal1", 2372.56, 885.0], ["TopMetal1", 2448.16, 885.0], ["TopMetal1", 2523.76, 885.0],
  ["TopMetal1", 2599.36, 885.0], ["TopMetal1", 2674.96, 885.0], ["TopMetal1", 2750.56, 885.0], ["TopMetal1", 2826.16, 885.0],
  ["TopMetal1", 2901.76, 885.0], ["TopMetal1", 2977.36, 885.0], ["TopMetal1", 3052.96, 885.0], ["TopMetal1", 3128.56, 885.0],
  ["TopMetal1", 28.96, 1035.0], ["TopMetal1", 104.56, 1035.0], ["TopMetal1", 180.16, 1035.0], ["TopMetal1", 255.76, 1035.0],
  ["TopMetal1", 331.36, 1035.0], ["TopMetal1", 406.96, 1035.0], ["TopMetal1", 482.56, 1035.0], ["TopMetal1", 558.16, 1035.0],
  ["TopMetal1", 633.76, 1035.0], ["TopMetal1", 709.36, 1035.0], ["TopMetal1", 784.96, 1035.0], ["TopMetal1", 860.56, 1035.0],
  ["TopMetal1", 936.16, 1035.0], ["TopMetal1", 1011.76, 1035.0], ["TopMetal1", 1087.36, 1035.0], ["TopMetal1", 1162.96, 1035.0],
  ["TopMetal1", 1238.56, 1035.0], ["TopMetal1", 1314.16, 1035.0], ["TopMetal1", 1389.76, 1035.0], ["TopMetal1", 1465.36, 1035.0],
  ["TopMetal1", 1540.96, 1035.0], ["TopMetal1", 1616.56, 1035.0], ["TopMetal1", 1692.16, 1035.0], ["TopMetal1", 1767.76, 1035.0],
  ["TopMetal1", 1843.36, 1035.0], ["TopMetal1", 1918.96, 1035.0], ["TopMetal1", 1994.56, 1035.0], ["TopMetal1", 2070.16, 1035.0],
  ["TopMetal1", 2145.76, 1035.0], ["TopMetal1", 2221.36, 1035.0], ["TopMetal1", 2296.96, 1035.0], ["TopMetal1", 2372.56, 1035.0],
  ["TopMetal1", 2448.16, 1035.0], ["TopMetal1", 2523.76, 1035.0], ["TopMetal1", 2599.36, 1035.0], ["TopMetal1", 2674.96, 1035.0],
  ["TopMetal1", 2750.56, 1035.0], ["TopMetal1", 2826.16, 1035.0], ["TopMetal1", 2901.76, 1035.0], ["TopMetal1", 2977.36, 1035.0],
  ["TopMetal1", 3052.96, 1035.0], ["TopMetal1", 3128.56, 1035.0], ["TopMetal1", 28.96, 1185.0], ["TopMetal1", 104.56, 1185.0],
  ["TopMetal1", 180.16, 1185.0], ["TopMetal1", 255.76, 1185.0], ["TopMetal1", 331.36, 1185.0], ["TopMetal1", 406.96, 1185.0],
  ["TopMetal1", 482.56, 1185.0], ["TopMetal1", 558.16, 1185.0], ["TopMetal1", 633.76, 1185.0], ["TopMetal1", 709.36, 1185.0],
  ["TopMetal1", 784.96, 1185.0], ["TopMetal1", 860.56, 1185.0], ["TopMetal1", 936.16, 1185.0], ["TopMetal1", 1011.76, 1185.0],
  ["TopMetal1", 1087.36, 1185.0], ["TopMetal1", 1162.96, 1185.0], ["TopMetal1", 1238.56, 1185.0], ["TopMetal1", 1314.16, 1185.0],
  ["TopMetal1", 1389.76, 1185.0], ["TopMetal1", 1465.36, 1185.0], ["TopMetal1", 1540.96, 1185.0], ["TopMetal1", 1616.56, 1185.0],
  ["TopMetal1", 1692.16, 1185.0], ["TopMetal1", 1767.76, 1185.0], ["TopMetal1", 1843.36, 1185.0], ["TopMetal1", 1918.96, 1185.0],
  ["TopMetal1", 1994.56, 1185.0], ["TopMetal1", 2070.16, 1185.0], ["TopMetal1", 2145.76, 1185.0], ["TopMetal1", 2221.36, 1185.0],
  ["TopMetal1", 2296.96, 1185.0], ["TopMetal1", 2372.56, 1185.0], ["TopMetal1", 2448.16, 1185.0], ["TopMetal1", 2523.76, 1185.0],
  ["TopMetal1", 2599.36, 1185.0], ["TopMetal1", 2674.96, 1185.0], ["TopMetal1", 2750.56, 1185.0], ["TopMetal1", 2826.16, 1185.0],
  ["TopMetal1", 2901.76, 1185.0], ["TopMetal1", 2977.36, 1185.0], ["TopMetal1", 3052.96, 1185.0], ["TopMetal1", 3128.56, 1185.0],
  ["TopMetal1", 28.96, 1335.0], ["TopMetal1", 104.56, 1335.0], ["TopMetal1", 180.16, 1335.0], ["TopMetal1", 255.76, 1335.0],
  ["TopMetal1", 331.36, 1335.0], ["TopMetal1", 406.96, 1335.0], ["TopMetal1", 482.56, 1335.0], ["TopMetal1", 558.16, 1335.0],
  ["TopMetal1", 633.76, 1335.0], ["TopMetal1", 709.36, 1335.0], ["TopMetal1", 784.96, 1335.0], ["TopMetal1", 860.56, 1335.0],
  ["TopMetal1", 936.16, 1335.0], ["TopMetal1", 1011.76, 1335.0], ["TopMetal1", 1087.36, 1335.0], ["TopMetal1", 1162.96, 1335.0],
  ["TopMetal1", 1238.56, 1335.0], ["TopMetal1", 1314.16, 1335.0], ["TopMetal1", 1389.76, 1335.0], ["TopMetal1", 1465.36, 1335.0],
  ["TopMetal1", 1540.96, 1335.0], ["TopMetal1", 1616.56, 1335.0], ["TopMetal1", 1692.16, 1335.0], ["TopMetal1", 1767.76, 1335.0],
  ["TopMetal1", 1843.36, 1335.0], ["TopMetal1", 1918.96, 1335.0], ["TopMetal1", 1994.56, 1335.0], ["TopMetal1", 2070.16, 1335.0],
  ["TopMetal1", 2145.76, 1335.0], ["TopMetal1", 2221.36, 1335.0], ["TopMetal1", 2296.96, 1335.0], ["TopMetal1", 2372.56, 1335.0],
  ["TopMetal1", 2448.16, 1335.0], ["TopMetal1", 2523.76, 1335.0], ["TopMetal1", 2599.36, 1335.0], ["TopMetal1", 2674.96, 1335.0],
  ["TopMetal1", 2750.56, 1335.0], ["TopMetal1", 2826.16, 1335.0], ["TopMetal1", 2901.76, 1335.0], ["TopMetal1", 2977.36, 1335.0],
  ["TopMetal1", 3052.96, 1335.0], ["TopMetal1", 3128.56, 1335.0], ["TopMetal1", 28.96, 1485.0], ["TopMetal1", 104.56, 1485.0],
  ["TopMetal1", 180.16, 1485.0], ["TopMetal1", 255.76, 1485.0], ["TopMetal1", 331.36, 1485.0], ["TopMetal1", 406.96, 1485.0],
  ["TopMetal1", 482.56, 1485.0], ["TopMetal1", 558.16, 1485.0], ["TopMetal1", 633.76, 1485.0], ["TopMetal1", 709.36, 1485.0],
  ["TopMetal1", 784.96, 1485.0], ["TopMetal1", 860.56, 1485.0], ["TopMetal1", 936.16, 1485.0], ["TopMetal1", 1011.76, 1485.0],
  ["TopMetal1", 1087.36, 1485.0], ["TopMetal1", 1162.96, 1485.0], ["TopMetal1", 1238.56, 1485.0], ["TopMetal1", 1314.16, 1485.0],
  ["TopMetal1", 1389.76, 1485.0], ["TopMetal1", 1465.36, 1485.0], ["TopMetal1", 1540.96, 1485.0], ["TopMetal1", 1616.56, 1485.0],
  ["TopMetal1", 1692.16, 1485.0], ["TopMetal1", 1767.76, 1485.0], ["TopMetal1", 1843.36, 1485.0], ["TopMetal1", 1918.96, 1485.0],
  ["TopMetal1", 1994.56, 1485.0], ["TopMetal1", 2070.16, 1485.0], ["TopMetal1", 2145.76, 1485.0], ["TopMetal1", 2221.36, 1485.0],
  ["TopMetal1", 2296.96, 1485.0], ["TopMetal1", 2372.56, 1485.0], ["TopMetal1", 2448.16, 1485.0], ["TopMetal1", 2523.76, 1485.0],
  ["TopMetal1", 2599.36, 1485.0], ["TopMetal1", 2674.96, 1485.0], ["TopMetal1", 2750.56, 1485.0], ["TopMetal1", 2826.16, 1485.0],
  ["TopMetal1", 2901.76, 1485.0], ["TopMetal1", 2977.36, 1485.0], ["TopMetal1", 3052.96, 1485.0], ["TopMetal1", 3128.56, 1485.0],
  ["TopMetal1", 28.96, 1635.0], ["TopMetal1", 104.56, 1635.0], ["TopMetal1", 180.16, 1635.0], ["TopMetal1", 255.76, 1635.0],
  ["TopMetal1", 331.36, 1635.0], ["TopMetal1", 406.96, 1635.0], ["TopMetal1", 482.56, 1635.0], ["TopMetal1", 558.16, 1635.0],
  ["TopMetal1", 633.76, 1635.0], ["TopMetal1", 709.36, 1635.0], ["TopMetal1", 784.96, 1635.0], ["TopMetal1", 860.56, 1635.0],
  ["TopMetal1", 936.16, 1635.0], ["TopMetal1", 1011.76, 1635.0], ["TopMetal1", 1087.36, 1635.0], ["TopMetal1", 1162.96, 1635.0],
  ["TopMetal1", 1238.56, 1635.0], ["TopMetal1", 1314.16, 1635.0], ["TopMetal1", 1389.76, 1635.0], ["TopMetal1", 1465.36, 1635.0],
  ["TopMetal1", 1540.96, 1635.0], ["TopMetal1", 1616.56, 1635.0], ["TopMetal1", 1692.16, 1635.0], ["TopMetal1", 1767.76, 1635.0],
  ["TopMetal1", 1843.36, 1635.0], ["TopMetal1", 1918.96, 1635.0], ["TopMetal1", 1994.56, 1635.0], ["TopMetal1", 2070.16, 1635.0],
  ["TopMetal1", 2145.76, 1635.0], ["TopMetal1", 2221.36, 1635.0], ["TopMetal1", 2296.96, 1635.0], ["TopMetal1", 2372.56, 1635.0],
  ["TopMetal1", 2448.16, 1635.0], ["TopMetal1", 2523.76, 1635.0], ["TopMetal1", 2599.36, 1635.0], ["TopMetal1", 2674.96, 1635.0],
  ["TopMetal1", 2750.56, 1635.0], ["TopMetal1", 2826.16, 1635.0], ["TopMetal1", 2901.76, 1635.0], ["TopMetal1", 2977.36, 1635.0],
  ["TopMetal1", 3052.96, 1635.0], ["TopMetal1", 3128.56, 1635.0], ["TopMetal1", 28.96, 1785.0], ["TopMetal1", 104.56, 1785.0],
  ["TopMetal1", 180.16, 1785.0], ["TopMetal1", 255.76, 1785.0], ["TopMetal1", 331.36, 1785.0], ["TopMetal1", 406.96, 1785.0],
  ["TopMetal1", 482.56, 1785.0], ["TopMetal1", 558.16, 1785.0], ["TopMetal1", 633.76, 1785.0], ["TopMetal1", 709.36, 1785.0],
  ["TopMetal1", 784.96, 1785.0], ["TopMetal1", 860.56, 1785.0], ["TopMetal1", 936.16, 1785.0], ["TopMetal1", 1011.76, 1785.0],
  ["TopMetal1", 1087.36, 1785.0], ["TopMetal1", 1162.96, 1785.0], ["TopMetal1", 1238.56, 1785.0], ["TopMetal1", 1314.16, 1785.0],
  ["TopMetal1", 1389.76, 1785.0], ["TopMetal1", 1465.36, 1785.0], ["TopMetal1", 1540.96, 1785.0], ["TopMetal1", 1616.56, 1785.0],
  ["TopMetal1", 1692.16, 1785.0], ["TopMetal1", 1767.76, 1785.0], ["TopMetal1", 1843.36, 1785.0], ["TopMetal1", 1918.96, 1785.0],
  ["TopMetal1", 1994.56, 1785.0], ["TopMetal1", 2070.16, 1785.0], ["TopMetal1", 2145.76, 1785.0], ["TopMetal1", 2221.36, 1785.0],
  ["TopMetal1", 2296.96, 1785.0], ["TopMetal1", 2372.56, 1785.0], ["TopMetal1", 2448.16, 1785.0], ["TopMetal1", 2523.76, 1785.0],
  ["TopMetal1", 2599.36, 1785.0], ["TopMetal1", 2674.96, 1785.0], ["TopMetal1", 2750.56, 1785.0], ["TopMetal1", 2826.16, 1785.0],
  ["TopMetal1", 2901.76, 1785.0], ["TopMetal1", 2977.36, 1785.0], ["TopMetal1", 3052.96, 1785.0], ["TopMetal1", 3128.56, 1785.0],
  ["TopMetal1", 28.96, 1935.0], ["TopMetal1", 104.56, 1935.0], ["TopMetal1", 180.16, 1935.0], ["TopMetal1", 255.76, 1935.0],
  ["TopMetal1", 331.36, 1935.0], ["TopMetal1", 406.96, 1935.0], ["TopMetal1", 482.56, 1935.0], ["TopMetal1", 558.16, 1935.0],
  ["TopMetal1", 633.76, 1935.0], ["TopMetal1", 709.36, 1935.0], ["TopMetal1", 784.96, 1935.0], ["TopMetal1", 860.56, 1935.0],
  ["TopMetal1", 936.16, 1935.0], ["TopMetal1", 1011.76, 1935.0], ["TopMetal1", 1087.36, 1935.0], ["TopMetal1", 1162.96, 1935.0],
  ["TopMetal1", 1238.56, 1935.0], ["TopMetal1", 1314.16, 1935.0], ["TopMetal1", 1389.76, 1935.0], ["TopMetal1", 1465.36, 1935.0],
  ["TopMetal1", 1540.96, 1935.0], ["TopMetal1", 1616.56, 1935.0], ["TopMetal1", 1692.16, 1935.0], ["TopMetal1", 1767.76, 1935.0],
  ["TopMetal1", 1843.36, 1935.0], ["TopMetal1", 1918.96, 1935.0], ["TopMetal1", 1994.56, 1935.0], ["TopMetal1", 2070.16, 1935.0],
  ["TopMetal1", 2145.76, 1935.0], ["TopMetal1", 2221.36, 1935.0], ["TopMetal1", 2296.96, 1935.0], ["TopMetal1", 2372.56, 1935.0],
  ["TopMetal1", 2448.16, 1935.0], ["TopMetal1", 2523.76, 1935.0], ["TopMetal1", 2599.36, 1935.0], ["TopMetal1", 2674.96, 1935.0],
  ["TopMetal1", 2750.56, 1935.0], ["TopMetal1", 2826.16, 1935.0], ["TopMetal1", 2901.76, 1935.0], ["TopMetal1", 2977.36, 1935.0],
  ["TopMetal1", 3052.96, 1935.0], ["TopMetal1", 3128.56, 1935.0],
]

