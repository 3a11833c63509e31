# Supply feed points of the compact derivative's outline, for the sign-off's IR-drop check

[power]
# Feed points where the chip's TopMetal2 straps, 100 um apart for each net, cross the
# block's TopMetal1 straps; written by flow/feed_points.py.
sources.VDD = [
  ["TopMetal1", 29.880, 25.000],
  ["TopMetal1", 29.880, 125.000],
  ["TopMetal1", 29.880, 225.000],
  ["TopMetal1", 29.880, 325.000],
  ["TopMetal1", 29.880, 425.000],
  ["TopMetal1", 29.880, 525.000],
  ["TopMetal1", 29.880, 625.000],
  ["TopMetal1", 29.880, 725.000],
  ["TopMetal1", 29.880, 825.000],
  ["TopMetal1", 29.880, 925.000],
  ["TopMetal1", 29.880, 1025.000],
  ["TopMetal1", 29.880, 1125.000],
  ["TopMetal1", 29.880, 1225.000],
  ["TopMetal1", 29.880, 1325.000],
  ["TopMetal1", 29.880, 1425.000],
  ["TopMetal1", 29.880, 1525.000],
  ["TopMetal1", 29.880, 1625.000],
  ["TopMetal1", 29.880, 1725.000],
  ["TopMetal1", 29.880, 1825.000],
  ["TopMetal1", 105.480, 25.000],
  ["TopMetal1", 105.480, 125.000],
  ["TopMetal1", 105.480, 225.000],
  ["TopMetal1", 105.480, 325.000],
  ["TopMetal1", 105.480, 425.000],
  ["TopMetal1", 105.480, 525.000],
  ["TopMetal1", 105.480, 625.000],
  ["TopMetal1", 105.480, 725.000],
  ["TopMetal1", 105.480, 825.000],
  ["TopMetal1", 105.480, 925.000],
  ["TopMetal1", 105.480, 1025.000],
  ["TopMetal1", 105.480, 1125.000],
  ["TopMetal1", 105.480, 1225.000],
  ["TopMetal1", 105.480, 1325.000],
  ["TopMetal1", 105.480, 1425.000],
  ["TopMetal1", 105.480, 1525.000],
  ["TopMetal1", 105.480, 1625.000],
  ["TopMetal1", 105.480, 1725.000],
  ["TopMetal1", 105.480, 1825.000],
  ["TopMetal1", 181.080, 25.000],
  ["TopMetal1", 181.080, 125.000],
  ["TopMetal1", 181.080, 225.000],
  ["TopMetal1", 181.080, 325.000],
  ["TopMetal1", 181.080, 425.000],
  ["TopMetal1", 181.080, 525.000],
  ["TopMetal1", 181.080, 625.000],
  ["TopMetal1", 181.080, 725.000],
  ["TopMetal1", 181.080, 825.000],
  ["TopMetal1", 181.080, 925.000],
  ["TopMetal1", 181.080, 1025.000],
  ["TopMetal1", 181.080, 1125.000],
  ["TopMetal1", 181.080, 1225.000],
  ["TopMetal1", 181.080, 1325.000],
  ["TopMetal1", 181.080, 1425.000],
  ["TopMetal1", 181.080, 1525.000],
  ["TopMetal1", 181.080, 1625.000],
  ["TopMetal1", 181.080, 1725.000],
  ["TopMetal1", 181.080, 1825.000],
  ["TopMetal1", 256.680, 25.000],
  ["TopMetal1", 256.680, 125.000],
  ["TopMetal1", 256.680, 225.000],
  ["TopMetal1", 256.680, 325.000],
  ["TopMetal1", 256.680, 425.000],
  ["TopMetal1", 256.680, 525.000],
  ["TopMetal1", 256.680, 625.000],
  ["TopMetal1", 256.680, 725.000],
  ["TopMetal1", 256.680, 825.000],
  ["TopMetal1", 256.680, 925.000],
  ["TopMetal1", 256.680, 1025.000],
  ["TopMetal1", 256.680, 1125.000],
  ["TopMetal1", 256.680, 1225.000],
  ["TopMetal1", 256.680, 1325.000],
  ["TopMetal1", 256.680, 1425.000],
  ["TopMetal1", 256.680, 1525.000],
  ["TopMetal1", 256.680, 1625.000],
  ["TopMetal1", 256.680, 1725.000],
  ["TopMetal1", 256.680, 1825.000],
  ["TopMetal1", 332.280, 25.000],
  ["TopMetal1", 332.280, 125.000],
  ["TopMetal1", 332.280, 225.000],
  ["TopMetal1", 332.280, 325.000],
  ["TopMetal1", 332.280, 425.000],
  ["TopMetal1", 332.280, 525.000],
  ["TopMetal1", 332.280, 625.000],
  ["TopMetal1", 332.280, 725.000],
  ["TopMetal1", 332.280, 825.000],
  ["TopMetal1", 332.280, 925.000],
  ["TopMetal1", 332.280, 1025.000],
  ["TopMetal1", 332.280, 1125.000],
  ["TopMetal1", 332.280, 1225.000],
  ["TopMetal1", 332.280, 1325.000],
  ["TopMetal1", 332.280, 1425.000],
  ["TopMetal1", 332.280, 1525.000],
  ["TopMetal1", 332.280, 1625.000],
  ["TopMetal1", 332.280, 1725.000],
  ["TopMetal1", 332.280, 1825.000],
  ["TopMetal1", 407.880, 25.000],
  ["TopMetal1", 407.880, 125.000],
  ["TopMetal1", 407.880, 225.000],
  ["TopMetal1", 407.880, 325.000],
  ["TopMetal1", 407.880, 425.000],
  ["TopMetal1", 407.880, 525.000],
  ["TopMetal1", 407.880, 625.000],
  ["TopMetal1", 407.880, 725.000],
  ["TopMetal1", 407.880, 825.000],
  ["TopMetal1", 407.880, 925.000],
  ["TopMetal1", 407.880, 1025.000],
  ["TopMetal1", 407.880, 1125.000],
  ["TopMetal1", 407.880, 1225.000],
  ["TopMetal1", 407.880, 1325.000],
  ["TopMetal1", 407.880, 1425.000],
  ["TopMetal1", 407.880, 1525.000],
  ["TopMetal1", 407.880, 1625.000],
  ["TopMetal1", 407.880, 1725.000],
  ["TopMetal1", 407.880, 1825.000],
  ["TopMetal1", 483.480, 25.000],
  ["TopMetal1", 483.480, 125.000],
  ["TopMetal1", 483.480, 225.000],
  ["TopMetal1", 483.480, 325.000],
  ["TopMetal1", 483.480, 425.000],
  ["TopMetal1", 483.480, 525.000],
  ["TopMetal1", 483.480, 625.000],
  ["TopMetal1", 483.480, 725.000],
  ["TopMetal1", 483.480, 825.000],
  ["TopMetal1", 483.480, 925.000],
  ["TopMetal1", 483.480, 1025.000],
  ["TopMetal1", 483.480, 1125.000],
  ["TopMetal1", 483.480, 1225.000],
  ["TopMetal1", 483.480, 1325.000],
  ["TopMetal1", 483.480, 1425.000],
  ["TopMetal1", 483.480, 1525.000],
  ["TopMetal1", 483.480, 1625.000],
  ["TopMetal1", 483.480, 1725.000],
  ["TopMetal1", 483.480, 1825.000],
  ["TopMetal1", 559.080, 25.000],
  ["TopMetal1", 559.080, 125.000],
  ["TopMetal1", 559.080, 225.000],
  ["TopMetal1", 559.080, 325.000],
  ["TopMetal1", 559.080, 425.000],
  ["TopMetal1", 559.080, 525.000],
  ["TopMetal1", 559.080, 625.000],
  ["TopMetal1", 559.080, 725.000],
  ["TopMetal1", 559.080, 825.000],
  ["TopMetal1", 559.080, 925.000],
  ["TopMetal1", 559.080, 1025.000],
  ["TopMetal1", 559.080, 1125.000],
  ["TopMetal1", 559.080, 1225.000],
  ["TopMetal1", 559.080, 1325.000],
  ["TopMetal1", 559.080, 1425.000],
  ["TopMetal1", 559.080, 1525.000],
  ["TopMetal1", 559.080, 1625.000],
  ["TopMetal1", 559.080, 1725.000],
  ["TopMetal1", 559.080, 1825.000],
  ["TopMetal1", 634.680, 25.000],
  ["TopMetal1", 634.680, 125.000],
  ["TopMetal1", 634.680, 225.000],
  ["TopMetal1", 634.680, 325.000],
  ["TopMetal1", 634.680, 425.000],
  ["TopMetal1", 634.680, 525.000],
  ["TopMetal1", 634.680, 625.000],
  ["TopMetal1", 634.680, 725.000],
  ["TopMetal1", 634.680, 825.000],
  ["TopMetal1", 634.680, 925.000],
  ["TopMetal1", 634.680, 1025.000],
  ["TopMetal1", 634.680, 1125.000],
  ["TopMetal1", 634.680, 1225.000],
  ["TopMetal1", 634.680, 1325.000],
  ["TopMetal1", 634.680, 1425.000],
  ["TopMetal1", 634.680, 1525.000],
  ["TopMetal1", 634.680, 1625.000],
  ["TopMetal1", 634.680, 1725.000],
  ["TopMetal1", 634.680, 1825.000],
  ["TopMetal1", 710.280, 25.000],
  ["TopMetal1", 710.280, 125.000],
  ["TopMetal1", 710.280, 225.000],
  ["TopMetal1", 710.280, 325.000],
  ["TopMetal1", 710.280, 425.000],
  ["TopMetal1", 710.280, 525.000],
  ["TopMetal1", 710.280, 625.000],
  ["TopMetal1", 710.280, 725.000],
  ["TopMetal1", 710.280, 825.000],
  ["TopMetal1", 710.280, 925.000],
  ["TopMetal1", 710.280, 1025.000],
  ["TopMetal1", 710.280, 1125.000],
  ["TopMetal1", 710.280, 1225.000],
  ["TopMetal1", 710.280, 1325.000],
  ["TopMetal1", 710.280, 1425.000],
  ["TopMetal1", 710.280, 1525.000],
  ["TopMetal1", 710.280, 1625.000],
  ["TopMetal1", 710.280, 1725.000],
  ["TopMetal1", 710.280, 1825.000],
  ["TopMetal1", 785.880, 25.000],
  ["TopMetal1", 785.880, 125.000],
  ["TopMetal1", 785.880, 225.000],
  ["TopMetal1", 785.880, 325.000],
  ["TopMetal1", 785.880, 425.000],
  ["TopMetal1", 785.880, 525.000],
  ["TopMetal1", 785.880, 625.000],
  ["TopMetal1", 785.880, 725.000],
  ["TopMetal1", 785.880, 825.000],
  ["TopMetal1", 785.880, 925.000],
  ["TopMetal1", 785.880, 1025.000],
  ["TopMetal1", 785.880, 1125.000],
  ["TopMetal1", 785.880, 1225.000],
  ["TopMetal1", 785.880, 1325.000],
  ["TopMetal1", 785.880, 1425.000],
  ["TopMetal1", 785.880, 1525.000],
  ["TopMetal1", 785.880, 1625.000],
  ["TopMetal1", 785.880, 1725.000],
  ["TopMetal1", 785.880, 1825.000],
  ["TopMetal1", 861.480, 25.000],
  ["TopMetal1", 861.480, 125.000],
  ["TopMetal1", 861.480, 225.000],
  ["TopMetal1", 861.480, 325.000],
  ["TopMetal1", 861.480, 425.000],
  ["TopMetal1", 861.480, 525.000],
  ["TopMetal1", 861.480, 625.000],
  ["TopMetal1", 861.480, 725.000],
  ["TopMetal1", 861.480, 825.000],
  ["TopMetal1", 861.480, 925.000],
  ["TopMetal1", 861.480, 1025.000],
  ["TopMetal1", 861.480, 1125.000],
  ["TopMetal1", 861.480, 1225.000],
  ["TopMetal1", 861.480, 1325.000],
  ["TopMetal1", 861.480, 1425.000],
  ["TopMetal1", 861.480, 1525.000],
  ["TopMetal1", 861.480, 1625.000],
  ["TopMetal1", 861.480, 1725.000],
  ["TopMetal1", 861.480, 1825.000],
  ["TopMetal1", 937.080, 25.000],
  ["TopMetal1", 937.080, 125.000],
  ["TopMetal1", 937.080, 225.000],
  ["TopMetal1", 937.080, 325.000],
  ["TopMetal1", 937.080, 425.000],
  ["TopMetal1", 937.080, 525.000],
  ["TopMetal1", 937.080, 625.000],
  ["TopMetal1", 937.080, 725.000],
  ["TopMetal1", 937.080, 825.000],
  ["TopMetal1", 937.080, 925.000],
  ["TopMetal1", 937.080, 1025.000],
  ["TopMetal1", 937.080, 1125.000],
  ["TopMetal1", 937.080, 1225.000],
  ["TopMetal1", 937.080, 1325.000],
  ["TopMetal1", 937.080, 1425.000],
  ["TopMetal1", 937.080, 1525.000],
  ["TopMetal1", 937.080, 1625.000],
  ["TopMetal1", 937.080, 1725.000],
  ["TopMetal1", 937.080, 1825.000],
  ["TopMetal1", 1012.680, 25.000],
  ["TopMetal1", 1012.680, 125.000],
  ["TopMetal1", 1012.680, 225.000],
  ["TopMetal1", 1012.680, 325.000],
  ["TopMetal1", 1012.680, 425.000],
  ["TopMetal1", 1012.680, 525.000],
  ["TopMetal1", 1012.680, 625.000],
  ["TopMetal1", 1012.680, 725.000],
  ["TopMetal1", 1012.680, 825.000],
  ["TopMetal1", 1012.680, 925.000],
  ["TopMetal1", 1012.680, 1025.000],
  ["TopMetal1", 1012.680, 1125.000],
  ["TopMetal1", 1012.680, 1225.000],
  ["TopMetal1", 1012.680, 1325.000],
  ["TopMetal1", 1012.680, 1425.000],
  ["TopMetal1", 1012.680, 1525.000],
  ["TopMetal1", 1012.680, 1625.000],
  ["TopMetal1", 1012.680, 1725.000],
  ["TopMetal1", 1012.680, 1825.000],
  ["TopMetal1", 1088.280, 25.000],
  ["TopMetal1", 1088.280, 125.000],
  ["TopMetal1", 1088.280, 225.000],
  ["TopMetal1", 1088.280, 325.000],
  ["TopMetal1", 1088.280, 425.000],
  ["TopMetal1", 1088.280, 525.000],
  ["TopMetal1", 1088.280, 625.000],
  ["TopMetal1", 1088.280, 725.000],
  ["TopMetal1", 1088.280, 825.000],
  ["TopMetal1", 1088.280, 925.000],
  ["TopMetal1", 1088.280, 1025.000],
  ["TopMetal1", 1088.280, 1125.000],
  ["TopMetal1", 1088.280, 1225.000],
  ["TopMetal1", 1088.280, 1325.000],
  ["TopMetal1", 1088.280, 1425.000],
  ["TopMetal1", 1088.280, 1525.000],
  ["TopMetal1", 1088.280, 1625.000],
  ["TopMetal1", 1088.280, 1725.000],
  ["TopMetal1", 1088.280, 1825.000],
  ["TopMetal1", 1163.880, 25.000],
  ["TopMetal1", 1163.880, 125.000],
  ["TopMetal1", 1163.880, 225.000],
  ["TopMetal1", 1163.880, 325.000],
  ["TopMetal1", 1163.880, 425.000],
  ["TopMetal1", 1163.880, 525.000],
  ["TopMetal1", 1163.880, 625.000],
  ["TopMetal1", 1163.880, 725.000],
  ["TopMetal1", 1163.880, 825.000],
  ["TopMetal1", 1163.880, 925.000],
  ["TopMetal1", 1163.880, 1025.000],
  ["TopMetal1", 1163.880, 1125.000],
  ["TopMetal1", 1163.880, 1225.000],
  ["TopMetal1", 1163.880, 1325.000],
  ["TopMetal1", 1163.880, 1425.000],
  ["TopMetal1", 1163.880, 1525.000],
  ["TopMetal1", 1163.880, 1625.000],
  ["TopMetal1", 1163.880, 1725.000],
  ["TopMetal1", 1163.880, 1825.000],
  ["TopMetal1", 1239.480, 25.000],
  ["TopMetal1", 1239.480, 125.000],
  ["TopMetal1", 1239.480, 225.000],
  ["TopMetal1", 1239.480, 325.000],
  ["TopMetal1", 1239.480, 425.000],
  ["TopMetal1", 1239.480, 525.000],
  ["TopMetal1", 1239.480, 625.000],
  ["TopMetal1", 1239.480, 725.000],
  ["TopMetal1", 1239.480, 825.000],
  ["TopMetal1", 1239.480, 925.000],
  ["TopMetal1", 1239.480, 1025.000],
  ["TopMetal1", 1239.480, 1125.000],
  ["TopMetal1", 1239.480, 1225.000],
  ["TopMetal1", 1239.480, 1325.000],
  ["TopMetal1", 1239.480, 1425.000],
  ["TopMetal1", 1239.480, 1525.000],
  ["TopMetal1", 1239.480, 1625.000],
  ["TopMetal1", 1239.480, 1725.000],
  ["TopMetal1", 1239.480, 1825.000],
  ["TopMetal1", 1315.080, 25.000],
  ["TopMetal1", 1315.080, 125.000],
  ["TopMetal1", 1315.080, 225.000],
  ["TopMetal1", 1315.080, 325.000],
  ["TopMetal1", 1315.080, 425.000],
  ["TopMetal1", 1315.080, 525.000],
  ["TopMetal1", 1315.080, 625.000],
  ["TopMetal1", 1315.080, 725.000],
  ["TopMetal1", 1315.080, 825.000],
  ["TopMetal1", 1315.080, 925.000],
  ["TopMetal1", 1315.080, 1025.000],
  ["TopMetal1", 1315.080, 1125.000],
  ["TopMetal1", 1315.080, 1225.000],
  ["TopMetal1", 1315.080, 1325.000],
  ["TopMetal1", 1315.080, 1425.000],
  ["TopMetal1", 1315.080, 1525.000],
  ["TopMetal1", 1315.080, 1625.000],
  ["TopMetal1", 1315.080, 1725.000],
  ["TopMetal1", 1315.080, 1825.000],
  ["TopMetal1", 1390.680, 25.000],
  ["TopMetal1", 1390.680, 125.000],
  ["TopMetal1", 1390.680, 225.000],
  ["TopMetal1", 1390.680, 325.000],
  ["TopMetal1", 1390.680, 425.000],
  ["TopMetal1", 1390.680, 525.000],
  ["TopMetal1", 1390.680, 625.000],
  ["TopMetal1", 1390.680, 725.000],
  ["TopMetal1", 1390.680, 825.000],
  ["TopMetal1", 1390.680, 925.000],
  ["TopMetal1", 1390.680, 1025.000],
  ["TopMetal1", 1390.680, 1125.000],
  ["TopMetal1", 1390.680, 1225.000],
  ["TopMetal1", 1390.680, 1325.000],
  ["TopMetal1", 1390.680, 1425.000],
  ["TopMetal1", 1390.680, 1525.000],
  ["TopMetal1", 1390.680, 1625.000],
  ["TopMetal1", 1390.680, 1725.000],
  ["TopMetal1", 1390.680, 1825.000],
  ["TopMetal1", 1466.280, 25.000],
  ["TopMetal1", 1466.280, 125.000],
  ["TopMetal1", 1466.280, 225.000],
  ["TopMetal1", 1466.280, 325.000],
  ["TopMetal1", 1466.280, 425.000],
  ["TopMetal1", 1466.280, 525.000],
  ["TopMetal1", 1466.280, 625.000],
  ["TopMetal1", 1466.280, 725.000],
  ["TopMetal1", 1466.280, 825.000],
  ["TopMetal1", 1466.280, 925.000],
  ["TopMetal1", 1466.280, 1025.000],
  ["TopMetal1", 1466.280, 1125.000],
  ["TopMetal1", 1466.280, 1225.000],
  ["TopMetal1", 1466.280, 1325.000],
  ["TopMetal1", 1466.280, 1425.000],
  ["TopMetal1", 1466.280, 1525.000],
  ["TopMetal1", 1466.280, 1625.000],
  ["TopMetal1", 1466.280, 1725.000],
  ["TopMetal1", 1466.280, 1825.000],
  ["TopMetal1", 1541.880, 25.000],
  ["TopMetal1", 1541.880, 125.000],
  ["TopMetal1", 1541.880, 225.000],
  ["TopMetal1", 1541.880, 325.000],
  ["TopMetal1", 1541.880, 425.000],
  ["TopMetal1", 1541.880, 525.000],
  ["TopMetal1", 1541.880, 625.000],
  ["TopMetal1", 1541.880, 725.000],
  ["TopMetal1", 1541.880, 825.000],
  ["TopMetal1", 1541.880, 925.000],
  ["TopMetal1", 1541.880, 1025.000],
  ["TopMetal1", 1541.880, 1125.000],
  ["TopMetal1", 1541.880, 1225.000],
  ["TopMetal1", 1541.880, 1325.000],
  ["TopMetal1", 1541.880, 1425.000],
  ["TopMetal1", 1541.880, 1525.000],
  ["TopMetal1", 1541.880, 1625.000],
  ["TopMetal1", 1541.880, 1725.000],
  ["TopMetal1", 1541.880, 1825.000],
  ["TopMetal1", 1617.480, 25.000],
  ["TopMetal1", 1617.480, 125.000],
  ["TopMetal1", 1617.480, 225.000],
  ["TopMetal1", 1617.480, 325.000],
  ["TopMetal1", 1617.480, 425.000],
  ["TopMetal1", 1617.480, 525.000],
  ["TopMetal1", 1617.480, 625.000],
  ["TopMetal1", 1617.480, 725.000],
  ["TopMetal1", 1617.480, 825.000],
  ["TopMetal1", 1617.480, 925.000],
  ["TopMetal1", 1617.480, 1025.000],
  ["TopMetal1", 1617.480, 1125.000],
  ["TopMetal1", 1617.480, 1225.000],
  ["TopMetal1", 1617.480, 1325.000],
  ["TopMetal1", 1617.480, 1425.000],
  ["TopMetal1", 1617.480, 1525.000],
  ["TopMetal1", 1617.480, 1625.000],
  ["TopMetal1", 1617.480, 1725.000],
  ["TopMetal1", 1617.480, 1825.000],
  ["TopMetal1", 1693.080, 25.000],
  ["TopMetal1", 1693.080, 125.000],
  ["TopMetal1", 1693.080, 225.000],
  ["TopMetal1", 1693.080, 325.000],
  ["TopMetal1", 1693.080, 425.000],
  ["TopMetal1", 1693.080, 525.000],
  ["TopMetal1", 1693.080, 625.000],
  ["TopMetal1", 1693.080, 725.000],
  ["TopMetal1", 1693.080, 825.000],
  ["TopMetal1", 1693.080, 925.000],
  ["TopMetal1", 1693.080, 1025.000],
  ["TopMetal1", 1693.080, 1125.000],
  ["TopMetal1", 1693.080, 1225.000],
  ["TopMetal1", 1693.080, 1325.000],
  ["TopMetal1", 1693.080, 1425.000],
  ["TopMetal1", 1693.080, 1525.000],
  ["TopMetal1", 1693.080, 1625.000],
  ["TopMetal1", 1693.080, 1725.000],
  ["TopMetal1", 1693.080, 1825.000],
  ["TopMetal1", 1768.680, 25.000],
  ["TopMetal1", 1768.680, 125.000],
  ["TopMetal1", 1768.680, 225.000],
  ["TopMetal1", 1768.680, 325.000],
  ["TopMetal1", 1768.680, 425.000],
  ["TopMetal1", 1768.680, 525.000],
  ["TopMetal1", 1768.680, 625.000],
  ["TopMetal1", 1768.680, 725.000],
  ["TopMetal1", 1768.680, 825.000],
  ["TopMetal1", 1768.680, 925.000],
  ["TopMetal1", 1768.680, 1025.000],
  ["TopMetal1", 1768.680, 1125.000],
  ["TopMetal1", 1768.680, 1225.000],
  ["TopMetal1", 1768.680, 1325.000],
  ["TopMetal1", 1768.680, 1425.000],
  ["TopMetal1", 1768.680, 1525.000],
  ["TopMetal1", 1768.680, 1625.000],
  ["TopMetal1", 1768.680, 1725.000],
  ["TopMetal1", 1768.680, 1825.000],
  ["TopMetal1", 1844.280, 25.000],
  ["TopMetal1", 1844.280, 125.000],
  ["TopMetal1", 1844.280, 225.000],
  ["TopMetal1", 1844.280, 325.000],
  ["TopMetal1", 1844.280, 425.000],
  ["TopMetal1", 1844.280, 525.000],
  ["TopMetal1", 1844.280, 625.000],
  ["TopMetal1", 1844.280, 725.000],
  ["TopMetal1", 1844.280, 825.000],
  ["TopMetal1", 1844.280, 925.000],
  ["TopMetal1", 1844.280, 1025.000],
  ["TopMetal1", 1844.280, 1125.000],
  ["TopMetal1", 1844.280, 1225.000],
  ["TopMetal1", 1844.280, 1325.000],
  ["TopMetal1", 1844.280, 1425.000],
  ["TopMetal1", 1844.280, 1525.000],
  ["TopMetal1", 1844.280, 1625.000],
  ["TopMetal1", 1844.280, 1725.000],
  ["TopMetal1", 1844.280, 1825.000],
  ["TopMetal1", 1919.880, 25.000],
  ["TopMetal1", 1919.880, 125.000],
  ["TopMetal1", 1919.880, 225.000],
  ["TopMetal1", 1919.880, 325.000],
  ["TopMetal1", 1919.880, 425.000],
  ["TopMetal1", 1919.880, 525.000],
  ["TopMetal1", 1919.880, 625.000],
  ["TopMetal1", 1919.880, 725.000],
  ["TopMetal1", 1919.880, 825.000],
  ["TopMetal1", 1919.880, 925.000],
  ["TopMetal1", 1919.880, 1025.000],
  ["TopMetal1", 1919.880, 1125.000],
  ["TopMetal1", 1919.880, 1225.000],
  ["TopMetal1", 1919.880, 1325.000],
  ["TopMetal1", 1919.880, 1425.000],
  ["TopMetal1", 1919.880, 1525.000],
  ["TopMetal1", 1919.880, 1625.000],
  ["TopMetal1", 1919.880, 1725.000],
  ["TopMetal1", 1919.880, 1825.000],
  ["TopMetal1", 1995.480, 25.000],
  ["TopMetal1", 1995.480, 125.000],
  ["TopMetal1", 1995.480, 225.000],
  ["TopMetal1", 1995.480, 325.000],
  ["TopMetal1", 1995.480, 425.000],
  ["TopMetal1", 1995.480, 525.000],
  ["TopMetal1", 1995.480, 625.000],
  ["TopMetal1", 1995.480, 725.000],
  ["TopMetal1", 1995.480, 825.000],
  ["TopMetal1", 1995.480, 925.000],
  ["TopMetal1", 1995.480, 1025.000],
  ["TopMetal1", 1995.480, 1125.000],
  ["TopMetal1", 1995.480, 1225.000],
  ["TopMetal1", 1995.480, 1325.000],
  ["TopMetal1", 1995.480, 1425.000],
  ["TopMetal1", 1995.480, 1525.000],
  ["TopMetal1", 1995.480, 1625.000],
  ["TopMetal1", 1995.480, 1725.000],
  ["TopMetal1", 1995.480, 1825.000],
  ["TopMetal1", 2071.080, 25.000],
  ["TopMetal1", 2071.080, 125.000],
  ["TopMetal1", 2071.080, 225.000],
  ["TopMetal1", 2071.080, 325.000],
  ["TopMetal1", 2071.080, 425.000],
  ["TopMetal1", 2071.080, 525.000],
  ["TopMetal1", 2071.080, 625.000],
  ["TopMetal1", 2071.080, 725.000],
  ["TopMetal1", 2071.080, 825.000],
  ["TopMetal1", 2071.080, 925.000],
  ["TopMetal1", 2071.080, 1025.000],
  ["TopMetal1", 2071.080, 1125.000],
  ["TopMetal1", 2071.080, 1225.000],
  ["TopMetal1", 2071.080, 1325.000],
  ["TopMetal1", 2071.080, 1425.000],
  ["TopMetal1", 2071.080, 1525.000],
  ["TopMetal1", 2071.080, 1625.000],
  ["TopMetal1", 2071.080, 1725.000],
  ["TopMetal1", 2071.080, 1825.000],
  ["TopMetal1", 2146.680, 25.000],
  ["TopMetal1", 2146.680, 125.000],
  ["TopMetal1", 2146.680, 225.000],
  ["TopMetal1", 2146.680, 325.000],
  ["TopMetal1", 2146.680, 425.000],
  ["TopMetal1", 2146.680, 525.000],
  ["TopMetal1", 2146.680, 625.000],
  ["TopMetal1", 2146.680, 725.000],
  ["TopMetal1", 2146.680, 825.000],
  ["TopMetal1", 2146.680, 925.000],
  ["TopMetal1", 2146.680, 1025.000],
  ["TopMetal1", 2146.680, 1125.000],
  ["TopMetal1", 2146.680, 1225.000],
  ["TopMetal1", 2146.680, 1325.000],
  ["TopMetal1", 2146.680, 1425.000],
  ["TopMetal1", 2146.680, 1525.000],
  ["TopMetal1", 2146.680, 1625.000],
  ["TopMetal1", 2146.680, 1725.000],
  ["TopMetal1", 2146.680, 1825.000],
  ["TopMetal1", 2222.280, 25.000],
  ["TopMetal1", 2222.280, 125.000],
  ["TopMetal1", 2222.280, 225.000],
  ["TopMetal1", 2222.280, 325.000],
  ["TopMetal1", 2222.280, 425.000],
  ["TopMetal1", 2222.280, 525.000],
  ["TopMetal1", 2222.280, 625.000],
  ["TopMetal1", 2222.280, 725.000],
  ["TopMetal1", 2222.280, 825.000],
  ["TopMetal1", 2222.280, 925.000],
  ["TopMetal1", 2222.280, 1025.000],
  ["TopMetal1", 2222.280, 1125.000],
  ["TopMetal1", 2222.280, 1225.000],
  ["TopMetal1", 2222.280, 1325.000],
  ["TopMetal1", 2222.280, 1425.000],
  ["TopMetal1", 2222.280, 1525.000],
  ["TopMetal1", 2222.280, 1625.000],
  ["TopMetal1", 2222.280, 1725.000],
  ["TopMetal1", 2222.280, 1825.000],
  ["TopMetal1", 2297.880, 25.000],
  ["TopMetal1", 2297.880, 125.000],
  ["TopMetal1", 2297.880, 225.000],
  ["TopMetal1", 2297.880, 325.000],
  ["TopMetal1", 2297.880, 425.000],
  ["TopMetal1", 2297.880, 525.000],
  ["TopMetal1", 2297.880, 625.000],
  ["TopMetal1", 2297.880, 725.000],
  ["TopMetal1", 2297.880, 825.000],
  ["TopMetal1", 2297.880, 925.000],
  ["TopMetal1", 2297.880, 1025.000],
  ["TopMetal1", 2297.880, 1125.000],
  ["TopMetal1", 2297.880, 1225.000],
  ["TopMetal1", 2297.880, 1325.000],
  ["TopMetal1", 2297.880, 1425.000],
  ["TopMetal1", 2297.880, 1525.000],
  ["TopMetal1", 2297.880, 1625.000],
  ["TopMetal1", 2297.880, 1725.000],
  ["TopMetal1", 2297.880, 1825.000],
  ["TopMetal1", 2373.480, 25.000],
  ["TopMetal1", 2373.480, 125.000],
  ["TopMetal1", 2373.480, 225.000],
  ["TopMetal1", 2373.480, 325.000],
  ["TopMetal1", 2373.480, 425.000],
  ["TopMetal1", 2373.480, 525.000],
  ["TopMetal1", 2373.480, 625.000],
  ["TopMetal1", 2373.480, 725.000],
  ["TopMetal1", 2373.480, 825.000],
  ["TopMetal1", 2373.480, 925.000],
  ["TopMetal1", 2373.480, 1025.000],
  ["TopMetal1", 2373.480, 1125.000],
  ["TopMetal1", 2373.480, 1225.000],
  ["TopMetal1", 2373.480, 1325.000],
  ["TopMetal1", 2373.480, 1425.000],
  ["TopMetal1", 2373.480, 1525.000],
  ["TopMetal1", 2373.480, 1625.000],
  ["TopMetal1", 2373.480, 1725.000],
  ["TopMetal1", 2373.480, 1825.000],
  ["TopMetal1", 2449.080, 25.000],
  ["TopMetal1", 2449.080, 125.000],
  ["TopMetal1", 2449.080, 225.000],
  ["TopMetal1", 2449.080, 325.000],
  ["TopMetal1", 2449.080, 425.000],
  ["TopMetal1", 2449.080, 525.000],
  ["TopMetal1", 2449.080, 625.000],
  ["TopMetal1", 2449.080, 725.000],
  ["TopMetal1", 2449.080, 825.000],
  ["TopMetal1", 2449.080, 925.000],
  ["TopMetal1", 2449.080, 1025.000],
  ["TopMetal1", 2449.080, 1125.000],
  ["TopMetal1", 2449.080, 1225.000],
  ["TopMetal1", 2449.080, 1325.000],
  ["TopMetal1", 2449.080, 1425.000],
  ["TopMetal1", 2449.080, 1525.000],
  ["TopMetal1", 2449.080, 1625.000],
  ["TopMetal1", 2449.080, 1725.000],
  ["TopMetal1", 2449.080, 1825.000],
  ["TopMetal1", 2524.680, 25.000],
  ["TopMetal1", 2524.680, 125.000],
  ["TopMetal1", 2524.680, 225.000],
  ["TopMetal1", 2524.680, 325.000],
  ["TopMetal1", 2524.680, 425.000],
  ["TopMetal1", 2524.680, 525.000],
  ["TopMetal1", 2524.680, 625.000],
  ["TopMetal1", 2524.680, 725.000],
  ["TopMetal1", 2524.680, 825.000],
  ["TopMetal1", 2524.680, 925.000],
  ["TopMetal1", 2524.680, 1025.000],
  ["TopMetal1", 2524.680, 1125.000],
  ["TopMetal1", 2524.680, 1225.000],
  ["TopMetal1", 2524.680, 1325.000],
  ["TopMetal1", 2524.680, 1425.000],
  ["TopMetal1", 2524.680, 1525.000],
  ["TopMetal1", 2524.680, 1625.000],
  ["TopMetal1", 2524.680, 1725.000],
  ["TopMetal1", 2524.680, 1825.000],
  ["TopMetal1", 2600.280, 25.000],
  ["TopMetal1", 2600.280, 125.000],
  ["TopMetal1", 2600.280, 225.000],
  ["TopMetal1", 2600.280, 325.000],
  ["TopMetal1", 2600.280, 425.000],
  ["TopMetal1", 2600.280, 525.000],
  ["TopMetal1", 2600.280, 625.000],
  ["TopMetal1", 2600.280, 725.000],
  ["TopMetal1", 2600.280, 825.000],
  ["TopMetal1", 2600.280, 925.000],
  ["TopMetal1", 2600.280, 1025.000],
  ["TopMetal1", 2600.280, 1125.000],
  ["TopMetal1", 2600.280, 1225.000],
  ["TopMetal1", 2600.280, 1325.000],
  ["TopMetal1", 2600.280, 1425.000],
  ["TopMetal1", 2600.280, 1525.000],
  ["TopMetal1", 2600.280, 1625.000],
  ["TopMetal1", 2600.280, 1725.000],
  ["TopMetal1", 2600.280, 1825.000],
  ["TopMetal1", 2675.880, 25.000],
  ["TopMetal1", 2675.880, 125.000],
  ["TopMetal1", 2675.880, 225.000],
  ["TopMetal1", 2675.880, 325.000],
  ["TopMetal1", 2675.880, 425.000],
  ["TopMetal1", 2675.880, 525.000],
  ["TopMetal1", 2675.880, 625.000],
  ["TopMetal1", 2675.880, 725.000],
  ["TopMetal1", 2675.880, 825.000],
  ["TopMetal1", 2675.880, 925.000],
  ["TopMetal1", 2675.880, 1025.000],
  ["TopMetal1", 2675.880, 1125.000],
  ["TopMetal1", 2675.880, 1225.000],
  ["TopMetal1", 2675.880, 1325.000],
  ["TopMetal1", 2675.880, 1425.000],
  ["TopMetal1", 2675.880, 1525.000],
  ["TopMetal1", 2675.880, 1625.000],
  ["TopMetal1", 2675.880, 1725.000],
  ["TopMetal1", 2675.880, 1825.000],
]
sources.VSS = [
  ["TopMetal1", 23.680, 75.000],
  ["TopMetal1", 23.680, 175.000],
  ["TopMetal1", 23.680, 275.000],
  ["TopMetal1", 23.680, 375.000],
  ["TopMetal1", 23.680, 475.000],
  ["TopMetal1", 23.680, 575.000],
  ["TopMetal1", 23.680, 675.000],
  ["TopMetal1", 23.680, 775.000],
  ["TopMetal1", 23.680, 875.000],
  ["TopMetal1", 23.680, 975.000],
  ["TopMetal1", 23.680, 1075.000],
  ["TopMetal1", 23.680, 1175.000],
  ["TopMetal1", 23.680, 1275.000],
  ["TopMetal1", 23.680, 1375.000],
  ["TopMetal1", 23.680, 1475.000],
  ["TopMetal1", 23.680, 1575.000],
  ["TopMetal1", 23.680, 1675.000],
  ["TopMetal1", 23.680, 1775.000],
  ["TopMetal1", 23.680, 1875.000],
  ["TopMetal1", 99.280, 75.000],
  ["TopMetal1", 99.280, 175.000],
  ["TopMetal1", 99.280, 275.000],
  ["TopMetal1", 99.280, 375.000],
  ["TopMetal1", 99.280, 475.000],
  ["TopMetal1", 99.280, 575.000],
  ["TopMetal1", 99.280, 675.000],
  ["TopMetal1", 99.280, 775.000],
  ["TopMetal1", 99.280, 875.000],
  ["TopMetal1", 99.280, 975.000],
  ["TopMetal1", 99.280, 1075.000],
  ["TopMetal1", 99.280, 1175.000],
  ["TopMetal1", 99.280, 1275.000],
  ["TopMetal1", 99.280, 1375.000],
  ["TopMetal1", 99.280, 1475.000],
  ["TopMetal1", 99.280, 1575.000],
  ["TopMetal1", 99.280, 1675.000],
  ["TopMetal1", 99.280, 1775.000],
  ["TopMetal1", 99.280, 1875.000],
  ["TopMetal1", 174.880, 75.000],
  ["TopMetal1", 174.880, 175.000],
  ["TopMetal1", 174.880, 275.000],
  ["TopMetal1", 174.880, 375.000],
  ["TopMetal1", 174.880, 475.000],
  ["TopMetal1", 174.880, 575.000],
  ["TopMetal1", 174.880, 675.000],
  ["TopMetal1", 174.880, 775.000],
  ["TopMetal1", 174.880, 875.000],
  ["TopMetal1", 174.880, 975.000],
  ["TopMetal1", 174.880, 1075.000],
  ["TopMetal1", 174.880, 1175.000],
  ["TopMetal1", 174.880, 1275.000],
  ["TopMetal1", 174.880, 1375.000],
  ["TopMetal1", 174.880, 1475.000],
  ["TopMetal1", 174.880, 1575.000],
  ["TopMetal1", 174.880, 1675.000],
  ["TopMetal1", 174.880, 1775.000],
  ["TopMetal1", 174.880, 1875.000],
  ["TopMetal1", 250.480, 75.000],
  ["TopMetal1", 250.480, 175.000],
  ["TopMetal1", 250.480, 275.000],
  ["TopMetal1", 250.480, 375.000],
  ["TopMetal1", 250.480, 475.000],
  ["TopMetal1", 250.480, 575.000],
  ["TopMetal1", 250.480, 675.000],
  ["TopMetal1", 250.480, 775.000],
  ["TopMetal1", 250.480, 875.000],
  ["TopMetal1", 250.480, 975.000],
  ["TopMetal1", 250.480, 1075.000],
  ["TopMetal1", 250.480, 1175.000],
  ["TopMetal1", 250.480, 1275.000],
  ["TopMetal1", 250.480, 1375.000],
  ["TopMetal1", 250.480, 1475.000],
  ["TopMetal1", 250.480, 1575.000],
  ["TopMetal1", 250.480, 1675.000],
  ["TopMetal1", 250.480, 1775.000],
  ["TopMetal1", 250.480, 1875.000],
  ["TopMetal1", 326.080, 75.000],
  ["TopMetal1", 326.080, 175.000],
  ["TopMetal1", 326.080, 275.000],
  ["TopMetal1", 326.080, 375.000],
  ["TopMetal1", 326.080, 475.000],
  ["TopMetal1", 326.080, 575.000],
  ["TopMetal1", 326.080, 675.000],
  ["TopMetal1", 326.080, 775.000],
  ["TopMetal1", 326.080, 875.000],
  ["TopMetal1", 326.080, 975.000],
  ["TopMetal1", 326.080, 1075.000],
  ["TopMetal1", 326.080, 1175.000],
  ["TopMetal1", 326.080, 1275.000],
  ["TopMetal1", 326.080, 1375.000],
  ["TopMetal1", 326.080, 1475.000],
  ["TopMetal1", 326.080, 1575.000],
  ["TopMetal1", 326.080, 1675.000],
  ["TopMetal1", 326.080, 1775.000],
  ["TopMetal1", 326.080, 1875.000],
  ["TopMetal1", 401.680, 75.000],
  ["TopMetal1", 401.680, 175.000],
  ["TopMetal1", 401.680, 275.000],
  ["TopMetal1", 401.680, 375.000],
  ["TopMetal1", 401.680, 475.000],
  ["TopMetal1", 401.680, 575.000],
  ["TopMetal1", 401.680, 675.000],
  ["TopMetal1", 401.680, 775.000],
  ["TopMetal1", 401.680, 875.000],
  ["TopMetal1", 401.680, 975.000],
  ["TopMetal1", 401.680, 1075.000],
  ["TopMetal1", 401.680, 1175.000],
  ["TopMetal1", 401.680, 1275.000],
  ["TopMetal1", 401.680, 1375.000],
  ["TopMetal1", 401.680, 1475.000],
  ["TopMetal1", 401.680, 1575.000],
  ["TopMetal1", 401.680, 1675.000],
  ["TopMetal1", 401.680, 1775.000],
  ["TopMetal1", 401.680, 1875.000],
  ["TopMetal1", 477.280, 75.000],
  ["TopMetal1", 477.280, 175.000],
  ["TopMetal1", 477.280, 275.000],
  ["TopMetal1", 477.280, 375.000],
  ["TopMetal1", 477.280, 475.000],
  ["TopMetal1", 477.280, 575.000],
  ["TopMetal1", 477.280, 675.000],
  ["TopMetal1", 477.280, 775.000],
  ["TopMetal1", 477.280, 875.000],
  ["TopMetal1", 477.280, 975.000],
  ["TopMetal1", 477.280, 1075.000],
  ["TopMetal1", 477.280, 1175.000],
  ["TopMetal1", 477.280, 1275.000],
  ["TopMetal1", 477.280, 1375.000],
  ["TopMetal1", 477.280, 1475.000],
  ["TopMetal1", 477.280, 1575.000],
  ["TopMetal1", 477.280, 1675.000],
  ["TopMetal1", 477.280, 1775.000],
  ["TopMetal1", 477.280, 1875.000],
  ["TopMetal1", 552.880, 75.000],
  ["TopMetal1", 552.880, 175.000],
  ["TopMetal1", 552.880, 275.000],
  ["TopMetal1", 552.880, 375.000],
  ["TopMetal1", 552.880, 475.000],
  ["TopMetal1", 552.880, 575.000],
  ["TopMetal1", 552.880, 675.000],
  ["TopMetal1", 552.880, 775.000],
  ["TopMetal1", 552.880, 875.000],
  ["TopMetal1", 552.880, 975.000],
  ["TopMetal1", 552.880, 1075.000],
  ["TopMetal1", 552.880, 1175.000],
  ["TopMetal1", 552.880, 1275.000],
  ["TopMetal1", 552.880, 1375.000],
  ["TopMetal1", 552.880, 1475.000],
  ["TopMetal1", 552.880, 1575.000],
  ["TopMetal1", 552.880, 1675.000],
  ["TopMetal1", 552.880, 1775.000],
  ["TopMetal1", 552.880, 1875.000],
  ["TopMetal1", 628.480, 75.000],
  ["TopMetal1", 628.480, 175.000],
  ["TopMetal1", 628.480, 275.000],
  ["TopMetal1", 628.480, 375.000],
  ["TopMetal1", 628.480, 475.000],
  ["TopMetal1", 628.480, 575.000],
  ["TopMetal1", 628.480, 675.000],
  ["TopMetal1", 628.480, 775.000],
  ["TopMetal1", 628.480, 875.000],
  ["TopMetal1", 628.480, 975.000],
  ["TopMetal1", 628.480, 1075.000],
  ["TopMetal1", 628.480, 1175.000],
  ["TopMetal1", 628.480, 1275.000],
  ["TopMetal1", 628.480, 1375.000],
  ["TopMetal1", 628.480, 1475.000],
  ["TopMetal1", 628.480, 1575.000],
  ["TopMetal1", 628.480, 1675.000],
  ["TopMetal1", 628.480, 1775.000],
  ["TopMetal1", 628.480, 1875.000],
  ["TopMetal1", 704.080, 75.000],
  ["TopMetal1", 704.080, 175.000],
  ["TopMetal1", 704.080, 275.000],
  ["TopMetal1", 704.080, 375.000],
  ["TopMetal1", 704.080, 475.000],
  ["TopMetal1", 704.080, 575.000],
  ["TopMetal1", 704.080, 675.000],
  ["TopMetal1", 704.080, 775.000],
  ["TopMetal1", 704.080, 875.000],
  ["TopMetal1", 704.080, 975.000],
  ["TopMetal1", 704.080, 1075.000],
  ["TopMetal1", 704.080, 1175.000],
  ["TopMetal1", 704.080, 1275.000],
  ["TopMetal1", 704.080, 1375.000],
  ["TopMetal1", 704.080, 1475.000],
  ["TopMetal1", 704.080, 1575.000],
  ["TopMetal1", 704.080, 1675.000],
  ["TopMetal1", 704.080, 1775.000],
  ["TopMetal1", 704.080, 1875.000],
  ["TopMetal1", 779.680, 75.000],
  ["TopMetal1", 779.680, 175.000],
  ["TopMetal1", 779.680, 275.000],
  ["TopMetal1", 779.680, 375.000],
  ["TopMetal1", 779.680, 475.000],
  ["TopMetal1", 779.680, 575.000],
  ["TopMetal1", 779.680, 675.000],
  ["TopMetal1", 779.680, 775.000],
  ["TopMetal1", 779.680, 875.000],
  ["TopMetal1", 779.680, 975.000],
  ["TopMetal1", 779.680, 1075.000],
  ["TopMetal1", 779.680, 1175.000],
  ["TopMetal1", 779.680, 1275.000],
  ["TopMetal1", 779.680, 1375.000],
  ["TopMetal1", 779.680, 1475.000],
  ["TopMetal1", 779.680, 1575.000],
  ["TopMetal1", 779.680, 1675.000],
  ["TopMetal1", 779.680, 1775.000],
  ["TopMetal1", 779.680, 1875.000],
  ["TopMetal1", 855.280, 75.000],
  ["TopMetal1", 855.280, 175.000],
  ["TopMetal1", 855.280, 275.000],
  ["TopMetal1", 855.280, 375.000],
  ["TopMetal1", 855.280, 475.000],
  ["TopMetal1", 855.280, 575.000],
  ["TopMetal1", 855.280, 675.000],
  ["TopMetal1", 855.280, 775.000],
  ["TopMetal1", 855.280, 875.000],
  ["TopMetal1", 855.280, 975.000],
  ["TopMetal1", 855.280, 1075.000],
  ["TopMetal1", 855.280, 1175.000],
  ["TopMetal1", 855.280, 1275.000],
  ["TopMetal1", 855.280, 1375.000],
  ["TopMetal1", 855.280, 1475.000],
  ["TopMetal1", 855.280, 1575.000],
  ["TopMetal1", 855.280, 1675.000],
  ["TopMetal1", 855.280, 1775.000],
  ["TopMetal1", 855.280, 1875.000],
  ["TopMetal1", 930.880, 75.000],
  ["TopMetal1", 930.880, 175.000],
  ["TopMetal1", 930.880, 275.000],
  ["TopMetal1", 930.880, 375.000],
  ["TopMetal1", 930.880, 475.000],
  ["TopMetal1", 930.880, 575.000],
  ["TopMetal1", 930.880, 675.000],
  ["TopMetal1", 930.880, 775.000],
  ["TopMetal1", 930.880, 875.000],
  ["TopMetal1", 930.880, 975.000],
  ["TopMetal1", 930.880, 1075.000],
  ["TopMetal1", 930.880, 1175.000],
  ["TopMetal1", 930.880, 1275.000],
  ["TopMetal1", 930.880, 1375.000],
  ["TopMetal1", 930.880, 1475.000],
  ["TopMetal1", 930.880, 1575.000],
  ["TopMetal1", 930.880, 1675.000],
  ["TopMetal1", 930.880, 1775.000],
  ["TopMetal1", 930.880, 1875.000],
  ["TopMetal1", 1006.480, 75.000],
  ["TopMetal1", 1006.480, 175.000],
  ["TopMetal1", 1006.480, 275.000],
  ["TopMetal1", 1006.480, 375.000],
  ["TopMetal1", 1006.480, 475.000],
  ["TopMetal1", 1006.480, 575.000],
  ["TopMetal1", 1006.480, 675.000],
  ["TopMetal1", 1006.480, 775.000],
  ["TopMetal1", 1006.480, 875.000],
  ["TopMetal1", 1006.480, 975.000],
  ["TopMetal1", 1006.480, 1075.000],
  ["TopMetal1", 1006.480, 1175.000],
  ["TopMetal1", 1006.480, 1275.000],
  ["TopMetal1", 1006.480, 1375.000],
  ["TopMetal1", 1006.480, 1475.000],
  ["TopMetal1", 1006.480, 1575.000],
  ["TopMetal1", 1006.480, 1675.000],
  ["TopMetal1", 1006.480, 1775.000],
  ["TopMetal1", 1006.480, 1875.000],
  ["TopMetal1", 1082.080, 75.000],
  ["TopMetal1", 1082.080, 175.000],
  ["TopMetal1", 1082.080, 275.000],
  ["TopMetal1", 1082.080, 375.000],
  ["TopMetal1", 1082.080, 475.000],
  ["TopMetal1", 1082.080, 575.000],
  ["TopMetal1", 1082.080, 675.000],
  ["TopMetal1", 1082.080, 775.000],
  ["TopMetal1", 1082.080, 875.000],
  ["TopMetal1", 1082.080, 975.000],
  ["TopMetal1", 1082.080, 1075.000],
  ["TopMetal1", 1082.080, 1175.000],
  ["TopMetal1", 1082.080, 1275.000],
  ["TopMetal1", 1082.080, 1375.000],
  ["TopMetal1", 1082.080, 1475.000],
  ["TopMetal1", 1082.080, 1575.000],
  ["TopMetal1", 1082.080, 1675.000],
  ["TopMetal1", 1082.080, 1775.000],
  ["TopMetal1", 1082.080, 1875.000],
  ["TopMetal1", 1157.680, 75.000],
  ["TopMetal1", 1157.680, 175.000],
  ["TopMetal1", 1157.680, 275.000],
  ["TopMetal1", 1157.680, 375.000],
  ["TopMetal1", 1157.680, 475.000],
  ["TopMetal1", 1157.680, 575.000],
  ["TopMetal1", 1157.680, 675.000],
  ["TopMetal1", 1157.680, 775.000],
  ["TopMetal1", 1157.680, 875.000],
  ["TopMetal1", 1157.680, 975.000],
  ["TopMetal1", 1157.680, 1075.000],
  ["TopMetal1", 1157.680, 1175.000],
  ["TopMetal1", 1157.680, 1275.000],
  ["TopMetal1", 1157.680, 1375.000],
  ["TopMetal1", 1157.680, 1475.000],
  ["TopMetal1", 1157.680, 1575.000],
  ["TopMetal1", 1157.680, 1675.000],
  ["TopMetal1", 1157.680, 1775.000],
  ["TopMetal1", 1157.680, 1875.000],
  ["TopMetal1", 1233.280, 75.000],
  ["TopMetal1", 1233.280, 175.000],
  ["TopMetal1", 1233.280, 275.000],
  ["TopMetal1", 1233.280, 375.000],
  ["TopMetal1", 1233.280, 475.000],
  ["TopMetal1", 1233.280, 575.000],
  ["TopMetal1", 1233.280, 675.000],
  ["TopMetal1", 1233.280, 775.000],
  ["TopMetal1", 1233.280, 875.000],
  ["TopMetal1", 1233.280, 975.000],
  ["TopMetal1", 1233.280, 1075.000],
  ["TopMetal1", 1233.280, 1175.000],
  ["TopMetal1", 1233.280, 1275.000],
  ["TopMetal1", 1233.280, 1375.000],
  ["TopMetal1", 1233.280, 1475.000],
  ["TopMetal1", 1233.280, 1575.000],
  ["TopMetal1", 1233.280, 1675.000],
  ["TopMetal1", 1233.280, 1775.000],
  ["TopMetal1", 1233.280, 1875.000],
  ["TopMetal1", 1308.880, 75.000],
  ["TopMetal1", 1308.880, 175.000],
  ["TopMetal1", 1308.880, 275.000],
  ["TopMetal1", 1308.880, 375.000],
  ["TopMetal1", 1308.880, 475.000],
  ["TopMetal1", 1308.880, 575.000],
  ["TopMetal1", 1308.880, 675.000],
  ["TopMetal1", 1308.880, 775.000],
  ["TopMetal1", 1308.880, 875.000],
  ["TopMetal1", 1308.880, 975.000],
  ["TopMetal1", 1308.880, 1075.000],
  ["TopMetal1", 1308.880, 1175.000],
  ["TopMetal1", 1308.880, 1275.000],
  ["TopMetal1", 1308.880, 1375.000],
  ["TopMetal1", 1308.880, 1475.000],
  ["TopMetal1", 1308.880, 1575.000],
  ["TopMetal1", 1308.880, 1675.000],
  ["TopMetal1", 1308.880, 1775.000],
  ["TopMetal1", 1308.880, 1875.000],
  ["TopMetal1", 1384.480, 75.000],
  ["TopMetal1", 1384.480, 175.000],
  ["TopMetal1", 1384.480, 275.000],
  ["TopMetal1", 1384.480, 375.000],
  ["TopMetal1", 1384.480, 475.000],
  ["TopMetal1", 1384.480, 575.000],
  ["TopMetal1", 1384.480, 675.000],
  ["TopMetal1", 1384.480, 775.000],
  ["TopMetal1", 1384.480, 875.000],
  ["TopMetal1", 1384.480, 975.000],
  ["TopMetal1", 1384.480, 1075.000],
  ["TopMetal1", 1384.480, 1175.000],
  ["TopMetal1", 1384.480, 1275.000],
  ["TopMetal1", 1384.480, 1375.000],
  ["TopMetal1", 1384.480, 1475.000],
  ["TopMetal1", 1384.480, 1575.000],
  ["TopMetal1", 1384.480, 1675.000],
  ["TopMetal1", 1384.480, 1775.000],
  ["TopMetal1", 1384.480, 1875.000],
  ["TopMetal1", 1460.080, 75.000],
  ["TopMetal1", 1460.080, 175.000],
  ["TopMetal1", 1460.080, 275.000],
  ["TopMetal1", 1460.080, 375.000],
  ["TopMetal1", 1460.080, 475.000],
  ["TopMetal1", 1460.080, 575.000],
  ["TopMetal1", 1460.080, 675.000],
  ["TopMetal1", 1460.080, 775.000],
  ["TopMetal1", 1460.080, 875.000],
  ["TopMetal1", 1460.080, 975.000],
  ["TopMetal1", 1460.080, 1075.000],
  ["TopMetal1", 1460.080, 1175.000],
  ["TopMetal1", 1460.080, 1275.000],
  ["TopMetal1", 1460.080, 1375.000],
  ["TopMetal1", 1460.080, 1475.000],
  ["TopMetal1", 1460.080, 1575.000],
  ["TopMetal1", 1460.080, 1675.000],
  ["TopMetal1", 1460.080, 1775.000],
  ["TopMetal1", 1460.080, 1875.000],
  ["TopMetal1", 1535.680, 75.000],
  ["TopMetal1", 1535.680, 175.000],
  ["TopMetal1", 1535.680, 275.000],
  ["TopMetal1", 1535.680, 375.000],
  ["TopMetal1", 1535.680, 475.000],
  ["TopMetal1", 1535.680, 575.000],
  ["TopMetal1", 1535.680, 675.000],
  ["TopMetal1", 1535.680, 775.000],
  ["TopMetal1", 1535.680, 875.000],
  ["TopMetal1", 1535.680, 975.000],
  ["TopMetal1", 1535.680, 1075.000],
  ["TopMetal1", 1535.680, 1175.000],
  ["TopMetal1", 1535.680, 1275.000],
  ["TopMetal1", 1535.680, 1375.000],
  ["TopMetal1", 1535.680, 1475.000],
  ["TopMetal1", 1535.680, 1575.000],
  ["TopMetal1", 1535.680, 1675.000],
  ["TopMetal1", 1535.680, 1775.000],
  ["TopMetal1", 1535.680, 1875.000],
  ["TopMetal1", 1611.280, 75.000],
  ["TopMetal1", 1611.280, 175.000],
  ["TopMetal1", 1611.280, 275.000],
  ["TopMetal1", 1611.280, 375.000],
  ["TopMetal1", 1611.280, 475.000],
  ["TopMetal1", 1611.280, 575.000],
  ["TopMetal1", 1611.280, 675.000],
  ["TopMetal1", 1611.280, 775.000],
  ["TopMetal1", 1611.280, 875.000],
  ["TopMetal1", 1611.280, 975.000],
  ["TopMetal1", 1611.280, 1075.000],
  ["TopMetal1", 1611.280, 1175.000],
  ["TopMetal1", 1611.280, 1275.000],
  ["TopMetal1", 1611.280, 1375.000],
  ["TopMetal1", 1611.280, 1475.000],
  ["TopMetal1", 1611.280, 1575.000],
  ["TopMetal1", 1611.280, 1675.000],
  ["TopMetal1", 1611.280, 1775.000],
  ["TopMetal1", 1611.280, 1875.000],
  ["TopMetal1", 1686.880, 75.000],
  ["TopMetal1", 1686.880, 175.000],
  ["TopMetal1", 1686.880, 275.000],
  ["TopMetal1", 1686.880, 375.000],
  ["TopMetal1", 1686.880, 475.000],
  ["TopMetal1", 1686.880, 575.000],
  ["TopMetal1", 1686.880, 675.000],
  ["TopMetal1", 1686.880, 775.000],
  ["TopMetal1", 1686.880, 875.000],
  ["TopMetal1", 1686.880, 975.000],
  ["TopMetal1", 1686.880, 1075.000],
  ["TopMetal1", 1686.880, 1175.000],
  ["TopMetal1", 1686.880, 1275.000],
  ["TopMetal1", 1686.880, 1375.000],
  ["TopMetal1", 1686.880, 1475.000],
  ["TopMetal1", 1686.880, 1575.000],
  ["TopMetal1", 1686.880, 1675.000],
  ["TopMetal1", 1686.880, 1775.000],
  ["TopMetal1", 1686.880, 1875.000],
  ["TopMetal1", 1762.480, 75.000],
  ["TopMetal1", 1762.480, 175.000],
  ["TopMetal1", 1762.480, 275.000],
  ["TopMetal1", 1762.480, 375.000],
  ["TopMetal1", 1762.480, 475.000],
  ["TopMetal1", 1762.480, 575.000],
  ["TopMetal1", 1762.480, 675.000],
  ["TopMetal1", 1762.480, 775.000],
  ["TopMetal1", 1762.480, 875.000],
  ["TopMetal1", 1762.480, 975.000],
  ["TopMetal1", 1762.480, 1075.000],
  ["TopMetal1", 1762.480, 1175.000],
  ["TopMetal1", 1762.480, 1275.000],
  ["TopMetal1", 1762.480, 1375.000],
  ["TopMetal1", 1762.480, 1475.000],
  ["TopMetal1", 1762.480, 1575.000],
  ["TopMetal1", 1762.480, 1675.000],
  ["TopMetal1", 1762.480, 1775.000],
  ["TopMetal1", 1762.480, 1875.000],
  ["TopMetal1", 1838.080, 75.000],
  ["TopMetal1", 1838.080, 175.000],
  ["TopMetal1", 1838.080, 275.000],
  ["TopMetal1", 1838.080, 375.000],
  ["TopMetal1", 1838.080, 475.000],
  ["TopMetal1", 1838.080, 575.000],
  ["TopMetal1", 1838.080, 675.000],
  ["TopMetal1", 1838.080, 775.000],
  ["TopMetal1", 1838.080, 875.000],
  ["TopMetal1", 1838.080, 975.000],
  ["TopMetal1", 1838.080, 1075.000],
  ["TopMetal1", 1838.080, 1175.000],
  ["TopMetal1", 1838.080, 1275.000],
  ["TopMetal1", 1838.080, 1375.000],
  ["TopMetal1", 1838.080, 1475.000],
  ["TopMetal1", 1838.080, 1575.000],
  ["TopMetal1", 1838.080, 1675.000],
  ["TopMetal1", 1838.080, 1775.000],
  ["TopMetal1", 1838.080, 1875.000],
  ["TopMetal1", 1913.680, 75.000],
  ["TopMetal1", 1913.680, 175.000],
  ["TopMetal1", 1913.680, 275.000],
  ["TopMetal1", 1913.680, 375.000],
  ["TopMetal1", 1913.680, 475.000],
  ["TopMetal1", 1913.680, 575.000],
  ["TopMetal1", 1913.680, 675.000],
  ["TopMetal1", 1913.680, 775.000],
  ["TopMetal1", 1913.680, 875.000],
  ["TopMetal1", 1913.680, 975.000],
  ["TopMetal1", 1913.680, 1075.000],
  ["TopMetal1", 1913.680, 1175.000],
  ["TopMetal1", 1913.680, 1275.000],
  ["TopMetal1", 1913.680, 1375.000],
  ["TopMetal1", 1913.680, 1475.000],
  ["TopMetal1", 1913.680, 1575.000],
  ["TopMetal1", 1913.680, 1675.000],
  ["TopMetal1", 1913.680, 1775.000],
  ["TopMetal1", 1913.680, 1875.000],
  ["TopMetal1", 1989.280, 75.000],
  ["TopMetal1", 1989.280, 175.000],
  ["TopMetal1", 1989.280, 275.000],
  ["TopMetal1", 1989.280, 375.000],
  ["TopMetal1", 1989.280, 475.000],
  ["TopMetal1", 1989.280, 575.000],
  ["TopMetal1", 1989.280, 675.000],
  ["TopMetal1", 1989.280, 775.000],
  ["TopMetal1", 1989.280, 875.000],
  ["TopMetal1", 1989.280, 975.000],
  ["TopMetal1", 1989.280, 1075.000],
  ["TopMetal1", 1989.280, 1175.000],
  ["TopMetal1", 1989.280, 1275.000],
  ["TopMetal1", 1989.280, 1375.000],
  ["TopMetal1", 1989.280, 1475.000],
  ["TopMetal1", 1989.280, 1575.000],
  ["TopMetal1", 1989.280, 1675.000],
  ["TopMetal1", 1989.280, 1775.000],
  ["TopMetal1", 1989.280, 1875.000],
  ["TopMetal1", 2064.880, 75.000],
  ["TopMetal1", 2064.880, 175.000],
  ["TopMetal1", 2064.880, 275.000],
  ["TopMetal1", 2064.880, 375.000],
  ["TopMetal1", 2064.880, 475.000],
  ["TopMetal1", 2064.880, 575.000],
  ["TopMetal1", 2064.880, 675.000],
  ["TopMetal1", 2064.880, 775.000],
  ["TopMetal1", 2064.880, 875.000],
  ["TopMetal1", 2064.880, 975.000],
  ["TopMetal1", 2064.880, 1075.000],
  ["TopMetal1", 2064.880, 1175.000],
  ["TopMetal1", 2064.880, 1275.000],
  ["TopMetal1", 2064.880, 1375.000],
  ["TopMetal1", 2064.880, 1475.000],
  ["TopMetal1", 2064.880, 1575.000],
  ["TopMetal1", 2064.880, 1675.000],
  ["TopMetal1", 2064.880, 1775.000],
  ["TopMetal1", 2064.880, 1875.000],
  ["TopMetal1", 2140.480, 75.000],
  ["TopMetal1", 2140.480, 175.000],
  ["TopMetal1", 2140.480, 275.000],
  ["TopMetal1", 2140.480, 375.000],
  ["TopMetal1", 2140.480, 475.000],
  ["TopMetal1", 2140.480, 575.000],
  ["TopMetal1", 2140.480, 675.000],
  ["TopMetal1", 2140.480, 775.000],
  ["TopMetal1", 2140.480, 875.000],
  ["TopMetal1", 2140.480, 975.000],
  ["TopMetal1", 2140.480, 1075.000],
  ["TopMetal1", 2140.480, 1175.000],
  ["TopMetal1", 2140.480, 1275.000],
  ["TopMetal1", 2140.480, 1375.000],
  ["TopMetal1", 2140.480, 1475.000],
  ["TopMetal1", 2140.480, 1575.000],
  ["TopMetal1", 2140.480, 1675.000],
  ["TopMetal1", 2140.480, 1775.000],
  ["TopMetal1", 2140.480, 1875.000],
  ["TopMetal1", 2216.080, 75.000],
  ["TopMetal1", 2216.080, 175.000],
  ["TopMetal1", 2216.080, 275.000],
  ["TopMetal1", 2216.080, 375.000],
  ["TopMetal1", 2216.080, 475.000],
  ["TopMetal1", 2216.080, 575.000],
  ["TopMetal1", 2216.080, 675.000],
  ["TopMetal1", 2216.080, 775.000],
  ["TopMetal1", 2216.080, 875.000],
  ["TopMetal1", 2216.080, 975.000],
  ["TopMetal1", 2216.080, 1075.000],
  ["TopMetal1", 2216.080, 1175.000],
  ["TopMetal1", 2216.080, 1275.000],
  ["TopMetal1", 2216.080, 1375.000],
  ["TopMetal1", 2216.080, 1475.000],
  ["TopMetal1", 2216.080, 1575.000],
  ["TopMetal1", 2216.080, 1675.000],
  ["TopMetal1", 2216.080, 1775.000],
  ["TopMetal1", 2216.080, 1875.000],
  ["TopMetal1", 2291.680, 75.000],
  ["TopMetal1", 2291.680, 175.000],
  ["TopMetal1", 2291.680, 275.000],
  ["TopMetal1", 2291.680, 375.000],
  ["TopMetal1", 2291.680, 475.000],
  ["TopMetal1", 2291.680, 575.000],
  ["TopMetal1", 2291.680, 675.000],
  ["TopMetal1", 2291.680, 775.000],
  ["TopMetal1", 2291.680, 875.000],
  ["TopMetal1", 2291.680, 975.000],
  ["TopMetal1", 2291.680, 1075.000],
  ["TopMetal1", 2291.680, 1175.000],
  ["TopMetal1", 2291.680, 1275.000],
  ["TopMetal1", 2291.680, 1375.000],
  ["TopMetal1", 2291.680, 1475.000],
  ["TopMetal1", 2291.680, 1575.000],
  ["TopMetal1", 2291.680, 1675.000],
  ["TopMetal1", 2291.680, 1775.000],
  ["TopMetal1", 2291.680, 1875.000],
  ["TopMetal1", 2367.280, 75.000],
  ["TopMetal1", 2367.280, 175.000],
  ["TopMetal1", 2367.280, 275.000],
  ["TopMetal1", 2367.280, 375.000],
  ["TopMetal1", 2367.280, 475.000],
  ["TopMetal1", 2367.280, 575.000],
  ["TopMetal1", 2367.280, 675.000],
  ["TopMetal1", 2367.280, 775.000],
  ["TopMetal1", 2367.280, 875.000],
  ["TopMetal1", 2367.280, 975.000],
  ["TopMetal1", 2367.280, 1075.000],
  ["TopMetal1", 2367.280, 1175.000],
  ["TopMetal1", 2367.280, 1275.000],
  ["TopMetal1", 2367.280, 1375.000],
  ["TopMetal1", 2367.280, 1475.000],
  ["TopMetal1", 2367.280, 1575.000],
  ["TopMetal1", 2367.280, 1675.000],
  ["TopMetal1", 2367.280, 1775.000],
  ["TopMetal1", 2367.280, 1875.000],
  ["TopMetal1", 2442.880, 75.000],
  ["TopMetal1", 2442.880, 175.000],
  ["TopMetal1", 2442.880, 275.000],
  ["TopMetal1", 2442.880, 375.000],
  ["TopMetal1", 2442.880, 475.000],
  ["TopMetal1", 2442.880, 575.000],
  ["TopMetal1", 2442.880, 675.000],
  ["TopMetal1", 2442.880, 775.000],
  ["TopMetal1", 2442.880, 875.000],
  ["TopMetal1", 2442.880, 975.000],
  ["TopMetal1", 2442.880, 1075.000],
  ["TopMetal1", 2442.880, 1175.000],
  ["TopMetal1", 2442.880, 1275.000],
  ["TopMetal1", 2442.880, 1375.000],
  ["TopMetal1", 2442.880, 1475.000],
  ["TopMetal1", 2442.880, 1575.000],
  ["TopMetal1", 2442.880, 1675.000],
  ["TopMetal1", 2442.880, 1775.000],
  ["TopMetal1", 2442.880, 1875.000],
  ["TopMetal1", 2518.480, 75.000],
  ["TopMetal1", 2518.480, 175.000],
  ["TopMetal1", 2518.480, 275.000],
  ["TopMetal1", 2518.480, 375.000],
  ["TopMetal1", 2518.480, 475.000],
  ["TopMetal1", 2518.480, 575.000],
  ["TopMetal1", 2518.480, 675.000],
  ["TopMetal1", 2518.480, 775.000],
  ["TopMetal1", 2518.480, 875.000],
  ["TopMetal1", 2518.480, 975.000],
  ["TopMetal1", 2518.480, 1075.000],
  ["TopMetal1", 2518.480, 1175.000],
  ["TopMetal1", 2518.480, 1275.000],
  ["TopMetal1", 2518.480, 1375.000],
  ["TopMetal1", 2518.480, 1475.000],
  ["TopMetal1", 2518.480, 1575.000],
  ["TopMetal1", 2518.480, 1675.000],
  ["TopMetal1", 2518.480, 1775.000],
  ["TopMetal1", 2518.480, 1875.000],
  ["TopMetal1", 2594.080, 75.000],
  ["TopMetal1", 2594.080, 175.000],
  ["TopMetal1", 2594.080, 275.000],
  ["TopMetal1", 2594.080, 375.000],
  ["TopMetal1", 2594.080, 475.000],
  ["TopMetal1", 2594.080, 575.000],
  ["TopMetal1", 2594.080, 675.000],
  ["TopMetal1", 2594.080, 775.000],
  ["TopMetal1", 2594.080, 875.000],
  ["TopMetal1", 2594.080, 975.000],
  ["TopMetal1", 2594.080, 1075.000],
  ["TopMetal1", 2594.080, 1175.000],
  ["TopMetal1", 2594.080, 1275.000],
  ["TopMetal1", 2594.080, 1375.000],
  ["TopMetal1", 2594.080, 1475.000],
  ["TopMetal1", 2594.080, 1575.000],
  ["TopMetal1", 2594.080, 1675.000],
  ["TopMetal1", 2594.080, 1775.000],
  ["TopMetal1", 2594.080, 1875.000],
  ["TopMetal1", 2669.680, 75.000],
  ["TopMetal1", 2669.680, 175.000],
  ["TopMetal1", 2669.680, 275.000],
  ["TopMetal1", 2669.680, 375.000],
  ["TopMetal1", 2669.680, 475.000],
  ["TopMetal1", 2669.680, 575.000],
  ["TopMetal1", 2669.680, 675.000],
  ["TopMetal1", 2669.680, 775.000],
  ["TopMetal1", 2669.680, 875.000],
  ["TopMetal1", 2669.680, 975.000],
  ["TopMetal1", 2669.680, 1075.000],
  ["TopMetal1", 2669.680, 1175.000],
  ["TopMetal1", 2669.680, 1275.000],
  ["TopMetal1", 2669.680, 1375.000],
  ["TopMetal1", 2669.680, 1475.000],
  ["TopMetal1", 2669.680, 1575.000],
  ["TopMetal1", 2669.680, 1675.000],
  ["TopMetal1", 2669.680, 1775.000],
  ["TopMetal1", 2669.680, 1875.000],
]

