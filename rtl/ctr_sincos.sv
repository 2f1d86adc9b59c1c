// Sine and cosine table
module ctr_sincos (
  input  logic        [31:0] phase,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  // Quarter wave, round(2047 * sin(2 * pi * a / 1024)) for a = 0 to 256
  localparam logic [10:0] QUARTER [257] = '{
    11'd0, 11'd13, 11'd25, 11'd38, 11'd50, 11'd63, 11'd75, 11'd88,
    11'd100, 11'd113, 11'd126, 11'd138, 11'd151, 11'd163, 11'd176, 11'd188,
    11'd201, 11'd213, 11'd226, 11'd238, 11'd251, 11'd263, 11'd275, 11'd288,
    11'd300, 11'd313, 11'd325, 11'd338, 11'd350, 11'd362, 11'd375, 11'd387,
    11'd399, 11'd412, 11'd424, 11'd436, 11'd449, 11'd461, 11'd473, 11'd485,
    11'd497, 11'd510, 11'd522, 11'd534, 11'd546, 11'd558, 11'd570, 11'd582,
    11'd594, 11'd606, 11'd618, 11'd630, 11'd642, 11'd654, 11'd666, 11'd678,
    11'd690, 11'd701, 11'd713, 11'd725, 11'd737, 11'd748, 11'd760, 11'd772,
    11'd783, 11'd795, 11'd807, 11'd818, 11'd830, 11'd841, 11'd852, 11'd864,
    11'd875, 11'd887, 11'd898, 11'd909, 11'd920, 11'd932, 11'd943, 11'd954,
    11'd965, 11'd976, 11'd987, 11'd998, 11'd1009, 11'd1020, 11'd1031, 11'd1042,
    11'd1052, 11'd1063, 11'd1074, 11'd1085, 11'd1095, 11'd1106, 11'd1116, 11'd1127,
    11'd1137, 11'd1148, 11'd1158, 11'd1168, 11'd1179, 11'd1189, 11'd1199, 11'd1209,
    11'd1219, 11'd1229, 11'd1239, 11'd1249, 11'd1259, 11'd1269, 11'd1279, 11'd1289,
    11'd1299, 11'd1308, 11'd1318, 11'd1328, 11'd1337, 11'd1347, 11'd1356, 11'd1365,
    11'd1375, 11'd1384, 11'd1393, 11'd1402, 11'd1411, 11'd1421, 11'd1430, 11'd1439,
    11'd1447, 11'd1456, 11'd1465, 11'd1474, 11'd1483, 11'd1491, 11'd1500, 11'd1508,
    11'd1517, 11'd1525, 11'd1533, 11'd1542, 11'd1550, 11'd1558, 11'd1566, 11'd1574,
    11'd1582, 11'd1590, 11'd1598, 11'd1606, 11'd1614, 11'd1621, 11'd1629, 11'd1637,
    11'd1644, 11'd1652, 11'd1659, 11'd1666, 11'd1674, 11'd1681, 11'd1688, 11'd1695,
    11'd1702, 11'd1709, 11'd1716, 11'd1723, 11'd1729, 11'd1736, 11'd1743, 11'd1749,
    11'd1756, 11'd1762, 11'd1769, 11'd1775, 11'd1781, 11'd1787, 11'd1793, 11'd1799,
    11'd1805, 11'd1811, 11'd1817, 11'd1823, 11'd1828, 11'd1834, 11'd1840, 11'd1845,
    11'd1850, 11'd1856, 11'd1861, 11'd1866, 11'd1871, 11'd1876, 11'd1881, 11'd1886,
    11'd1891, 11'd1896, 11'd1901, 11'd1905, 11'd1910, 11'd1914, 11'd1919, 11'd1923,
    11'd1927, 11'd1932, 11'd1936, 11'd1940, 11'd1944, 11'd1948, 11'd1951, 11'd1955,
    11'd1959, 11'd1962, 11'd1966, 11'd1969, 11'd1973, 11'd1976, 11'd1979, 11'd1983,
    11'd1986, 11'd1989, 11'd1992, 11'd1994, 11'd1997, 11'd2000, 11'd2003, 11'd2005,
    11'd2008, 11'd2010, 11'd2012, 11'd2015, 11'd2017, 11'd2019, 11'd2021, 11'd2023,
    11'd2025, 11'd2027, 11'd2028, 11'd2030, 11'd2032, 11'd2033, 11'd2035, 11'd2036,
    11'd2037, 11'd2038, 11'd2039, 11'd2040, 11'd2041, 11'd2042, 11'd2043, 11'd2044,
    11'd2045, 11'd2045, 11'd2046, 11'd2046, 11'd2046, 11'd2047, 11'd2047, 11'd2047,
    11'd2047
  };

  logic [9:0]  index;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  mirror;
  logic [10:0] rising;
  logic [10:0] falling;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic signed [11:0] sine_positive;
  logic signed [11:0] cosine_positive;

  // Round the phase to the nearest of 1024 steps
  assign index = phase[31:22] + {9'd0, phase[21]};
  assign quadrant = index[9:8];
  assign offset = index[7:0];
  assign mirror = 9'd256 - {1'b0, offset};

  // Read both ends of the quarter wave
  assign rising = QUARTER[{1'b0, offset}];
  assign falling = QUARTER[mirror];

  // Fold the quadrant
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine = quadrant[1] ? -sine_positive : sine_positive;
  assign cosine = (quadrant[0] ^ quadrant[1]) ? -cosine_positive : cosine_positive;

endmodule
