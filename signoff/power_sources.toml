# Feed points of the static drop

# Written by scripts/power_sources.py from the final DEF, where the TopMetal1 stripes
# cross the chip's assumed TopMetal2 straps
[power]
sources.VDD = [
    ["TopMetal1", 17.6, 1250.0], ["TopMetal1", 17.6, 1450.0], ["TopMetal1", 61.0, 50.0], ["TopMetal1", 61.0, 250.0],
    ["TopMetal1", 61.0, 450.0], ["TopMetal1", 61.0, 650.0], ["TopMetal1", 61.0, 850.0], ["TopMetal1", 61.0, 1050.0],
    ["TopMetal1", 61.0, 1250.0], ["TopMetal1", 61.0, 1450.0], ["TopMetal1", 136.6, 50.0], ["TopMetal1", 136.6, 250.0],
    ["TopMetal1", 136.6, 450.0], ["TopMetal1", 136.6, 650.0], ["TopMetal1", 136.6, 850.0], ["TopMetal1", 136.6, 1050.0],
    ["TopMetal1", 136.6, 1250.0], ["TopMetal1", 136.6, 1450.0], ["TopMetal1", 212.2, 50.0], ["TopMetal1", 212.2, 250.0],
    ["TopMetal1", 212.2, 450.0], ["TopMetal1", 212.2, 650.0], ["TopMetal1", 212.2, 850.0], ["TopMetal1", 212.2, 1050.0],
    ["TopMetal1", 212.2, 1250.0], ["TopMetal1", 212.2, 1450.0], ["TopMetal1", 287.8, 50.0], ["TopMetal1", 287.8, 250.0],
    ["TopMetal1", 287.8, 450.0], ["TopMetal1", 287.8, 650.0], ["TopMetal1", 287.8, 850.0], ["TopMetal1", 287.8, 1050.0],
    ["TopMetal1", 287.8, 1250.0], ["TopMetal1", 287.8, 1450.0], ["TopMetal1", 363.4, 50.0], ["TopMetal1", 363.4, 250.0],
    ["TopMetal1", 363.4, 450.0], ["TopMetal1", 363.4, 650.0], ["TopMetal1", 363.4, 850.0], ["TopMetal1", 363.4, 1050.0],
    ["TopMetal1", 363.4, 1250.0], ["TopMetal1", 363.4, 1450.0], ["TopMetal1", 439.0, 50.0], ["TopMetal1", 439.0, 250.0],
    ["TopMetal1", 439.0, 450.0], ["TopMetal1", 439.0, 650.0], ["TopMetal1", 439.0, 850.0], ["TopMetal1", 439.0, 1050.0],
    ["TopMetal1", 439.0, 1250.0], ["TopMetal1", 439.0, 1450.0], ["TopMetal1", 514.6, 50.0], ["TopMetal1", 514.6, 250.0],
    ["TopMetal1", 514.6, 450.0], ["TopMetal1", 514.6, 650.0], ["TopMetal1", 514.6, 850.0], ["TopMetal1", 514.6, 1050.0],
    ["TopMetal1", 514.6, 1250.0], ["TopMetal1", 514.6, 1450.0], ["TopMetal1", 590.2, 50.0], ["TopMetal1", 590.2, 250.0],
    ["TopMetal1", 590.2, 450.0], ["TopMetal1", 590.2, 650.0], ["TopMetal1", 590.2, 850.0], ["TopMetal1", 590.2, 1050.0],
    ["TopMetal1", 590.2, 1250.0], ["TopMetal1", 590.2, 1450.0], ["TopMetal1", 665.8, 50.0], ["TopMetal1", 665.8, 250.0],
    ["TopMetal1", 665.8, 450.0], ["TopMetal1", 665.8, 650.0], ["TopMetal1", 665.8, 850.0], ["TopMetal1", 665.8, 1050.0],
    ["TopMetal1", 665.8, 1250.0], ["TopMetal1", 665.8, 1450.0], ["TopMetal1", 741.4, 50.0], ["TopMetal1", 741.4, 250.0],
    ["TopMetal1", 741.4, 450.0], ["TopMetal1", 741.4, 650.0], ["TopMetal1", 741.4, 850.0], ["TopMetal1", 741.4, 1050.0],
    ["TopMetal1", 741.4, 1250.0], ["TopMetal1", 741.4, 1450.0], ["TopMetal1", 765.4, 1250.0], ["TopMetal1", 765.4, 1450.0],
    ["TopMetal1", 817.0, 50.0], ["TopMetal1", 817.0, 250.0], ["TopMetal1", 817.0, 450.0], ["TopMetal1", 817.0, 650.0],
    ["TopMetal1", 817.0, 850.0], ["TopMetal1", 817.0, 1050.0], ["TopMetal1", 817.0, 1250.0], ["TopMetal1", 817.0, 1450.0],
    ["TopMetal1", 892.6, 50.0], ["TopMetal1", 892.6, 250.0], ["TopMetal1", 892.6, 450.0], ["TopMetal1", 892.6, 650.0],
    ["TopMetal1", 892.6, 850.0], ["TopMetal1", 892.6, 1050.0], ["TopMetal1", 892.6, 1250.0], ["TopMetal1", 892.6, 1450.0],
    ["TopMetal1", 968.2, 50.0], ["TopMetal1", 968.2, 250.0], ["TopMetal1", 968.2, 450.0], ["TopMetal1", 968.2, 650.0],
    ["TopMetal1", 968.2, 850.0], ["TopMetal1", 968.2, 1050.0], ["TopMetal1", 968.2, 1250.0], ["TopMetal1", 968.2, 1450.0],
    ["TopMetal1", 1043.8, 50.0], ["TopMetal1", 1043.8, 250.0], ["TopMetal1", 1043.8, 450.0], ["TopMetal1", 1043.8, 650.0],
    ["TopMetal1", 1043.8, 850.0], ["TopMetal1", 1043.8, 1050.0], ["TopMetal1", 1043.8, 1250.0], ["TopMetal1", 1043.8, 1450.0],
    ["TopMetal1", 1119.4, 50.0], ["TopMetal1", 1119.4, 250.0], ["TopMetal1", 1119.4, 450.0], ["TopMetal1", 1119.4, 650.0],
    ["TopMetal1", 1119.4, 850.0], ["TopMetal1", 1119.4, 1050.0], ["TopMetal1", 1119.4, 1250.0], ["TopMetal1", 1119.4, 1450.0],
    ["TopMetal1", 1195.0, 50.0], ["TopMetal1", 1195.0, 250.0], ["TopMetal1", 1195.0, 450.0], ["TopMetal1", 1195.0, 650.0],
    ["TopMetal1", 1195.0, 850.0], ["TopMetal1", 1195.0, 1050.0], ["TopMetal1", 1195.0, 1250.0], ["TopMetal1", 1195.0, 1450.0],
    ["TopMetal1", 1270.6, 50.0], ["TopMetal1", 1270.6, 250.0], ["TopMetal1", 1270.6, 450.0], ["TopMetal1", 1270.6, 650.0],
    ["TopMetal1", 1270.6, 850.0], ["TopMetal1", 1270.6, 1050.0], ["TopMetal1", 1270.6, 1250.0], ["TopMetal1", 1270.6, 1450.0],
    ["TopMetal1", 1346.2, 50.0], ["TopMetal1", 1346.2, 250.0], ["TopMetal1", 1346.2, 450.0], ["TopMetal1", 1346.2, 650.0],
    ["TopMetal1", 1346.2, 850.0], ["TopMetal1", 1346.2, 1050.0], ["TopMetal1", 1346.2, 1250.0], ["TopMetal1", 1346.2, 1450.0],
    ["TopMetal1", 1421.8, 50.0], ["TopMetal1", 1421.8, 250.0], ["TopMetal1", 1421.8, 450.0], ["TopMetal1", 1421.8, 650.0],
    ["TopMetal1", 1421.8, 850.0], ["TopMetal1", 1421.8, 1050.0], ["TopMetal1", 1421.8, 1250.0], ["TopMetal1", 1421.8, 1450.0],
    ["TopMetal1", 1497.4, 50.0], ["TopMetal1", 1497.4, 250.0], ["TopMetal1", 1497.4, 450.0], ["TopMetal1", 1497.4, 650.0],
    ["TopMetal1", 1497.4, 850.0], ["TopMetal1", 1497.4, 1050.0], ["TopMetal1", 1497.4, 1250.0], ["TopMetal1", 1497.4, 1450.0],
    ["TopMetal1", 1573.0, 50.0], ["TopMetal1", 1573.0, 250.0], ["TopMetal1", 1573.0, 450.0], ["TopMetal1", 1573.0, 650.0],
    ["TopMetal1", 1573.0, 850.0], ["TopMetal1", 1573.0, 1050.0], ["TopMetal1", 1573.0, 1250.0], ["TopMetal1", 1573.0, 1450.0],
    ["TopMetal1", 1648.6, 50.0], ["TopMetal1", 1648.6, 250.0], ["TopMetal1", 1648.6, 450.0], ["TopMetal1", 1648.6, 650.0],
    ["TopMetal1", 1648.6, 850.0], ["TopMetal1", 1648.6, 1050.0], ["TopMetal1", 1648.6, 1250.0], ["TopMetal1", 1648.6, 1450.0],
    ["TopMetal1", 1724.2, 50.0], ["TopMetal1", 1724.2, 250.0], ["TopMetal1", 1724.2, 450.0], ["TopMetal1", 1724.2, 650.0],
    ["TopMetal1", 1724.2, 850.0], ["TopMetal1", 1724.2, 1050.0], ["TopMetal1", 1724.2, 1250.0], ["TopMetal1", 1724.2, 1450.0],
    ["TopMetal1", 1799.8, 50.0], ["TopMetal1", 1799.8, 250.0], ["TopMetal1", 1799.8, 450.0], ["TopMetal1", 1799.8, 650.0],
    ["TopMetal1", 1799.8, 850.0], ["TopMetal1", 1799.8, 1050.0], ["TopMetal1", 1799.8, 1250.0], ["TopMetal1", 1799.8, 1450.0],
    ["TopMetal1", 1875.4, 50.0], ["TopMetal1", 1875.4, 250.0], ["TopMetal1", 1875.4, 450.0], ["TopMetal1", 1875.4, 650.0],
    ["TopMetal1", 1875.4, 850.0], ["TopMetal1", 1875.4, 1050.0], ["TopMetal1", 1875.4, 1250.0], ["TopMetal1", 1875.4, 1450.0],
    ["TopMetal1", 1951.0, 50.0], ["TopMetal1", 1951.0, 250.0], ["TopMetal1", 1951.0, 450.0], ["TopMetal1", 1951.0, 650.0],
    ["TopMetal1", 1951.0, 850.0], ["TopMetal1", 1951.0, 1050.0], ["TopMetal1", 1951.0, 1250.0], ["TopMetal1", 1951.0, 1450.0],
    ["TopMetal1", 2026.6, 50.0], ["TopMetal1", 2026.6, 250.0], ["TopMetal1", 2026.6, 450.0], ["TopMetal1", 2026.6, 650.0],
    ["TopMetal1", 2026.6, 850.0], ["TopMetal1", 2026.6, 1050.0], ["TopMetal1", 2026.6, 1250.0], ["TopMetal1", 2026.6, 1450.0],
]
sources.VSS = [
    ["TopMetal1", 23.2, 150.0], ["TopMetal1", 23.2, 350.0], ["TopMetal1", 23.2, 550.0], ["TopMetal1", 23.2, 750.0],
    ["TopMetal1", 23.2, 950.0], ["TopMetal1", 23.2, 1150.0], ["TopMetal1", 23.2, 1350.0], ["TopMetal1", 23.2, 1550.0],
    ["TopMetal1", 98.8, 150.0], ["TopMetal1", 98.8, 350.0], ["TopMetal1", 98.8, 550.0], ["TopMetal1", 98.8, 750.0],
    ["TopMetal1", 98.8, 950.0], ["TopMetal1", 98.8, 1150.0], ["TopMetal1", 98.8, 1350.0], ["TopMetal1", 98.8, 1550.0],
    ["TopMetal1", 174.4, 150.0], ["TopMetal1", 174.4, 350.0], ["TopMetal1", 174.4, 550.0], ["TopMetal1", 174.4, 750.0],
    ["TopMetal1", 174.4, 950.0], ["TopMetal1", 174.4, 1150.0], ["TopMetal1", 174.4, 1350.0], ["TopMetal1", 174.4, 1550.0],
    ["TopMetal1", 250.0, 150.0], ["TopMetal1", 250.0, 350.0], ["TopMetal1", 250.0, 550.0], ["TopMetal1", 250.0, 750.0],
    ["TopMetal1", 250.0, 950.0], ["TopMetal1", 250.0, 1150.0], ["TopMetal1", 250.0, 1350.0], ["TopMetal1", 250.0, 1550.0],
    ["TopMetal1", 325.6, 150.0], ["TopMetal1", 325.6, 350.0], ["TopMetal1", 325.6, 550.0], ["TopMetal1", 325.6, 750.0],
    ["TopMetal1", 325.6, 950.0], ["TopMetal1", 325.6, 1150.0], ["TopMetal1", 325.6, 1350.0], ["TopMetal1", 325.6, 1550.0],
    ["TopMetal1", 401.2, 150.0], ["TopMetal1", 401.2, 350.0], ["TopMetal1", 401.2, 550.0], ["TopMetal1", 401.2, 750.0],
    ["TopMetal1", 401.2, 950.0], ["TopMetal1", 401.2, 1150.0], ["TopMetal1", 401.2, 1350.0], ["TopMetal1", 401.2, 1550.0],
    ["TopMetal1", 476.8, 150.0], ["TopMetal1", 476.8, 350.0], ["TopMetal1", 476.8, 550.0], ["TopMetal1", 476.8, 750.0],
    ["TopMetal1", 476.8, 950.0], ["TopMetal1", 476.8, 1150.0], ["TopMetal1", 476.8, 1350.0], ["TopMetal1", 476.8, 1550.0],
    ["TopMetal1", 552.4, 150.0], ["TopMetal1", 552.4, 350.0], ["TopMetal1", 552.4, 550.0], ["TopMetal1", 552.4, 750.0],
    ["TopMetal1", 552.4, 950.0], ["TopMetal1", 552.4, 1150.0], ["TopMetal1", 552.4, 1350.0], ["TopMetal1", 552.4, 1550.0],
    ["TopMetal1", 628.0, 150.0], ["TopMetal1", 628.0, 350.0], ["TopMetal1", 628.0, 550.0], ["TopMetal1", 628.0, 750.0],
    ["TopMetal1", 628.0, 950.0], ["TopMetal1", 628.0, 1150.0], ["TopMetal1", 628.0, 1350.0], ["TopMetal1", 628.0, 1550.0],
    ["TopMetal1", 703.6, 150.0], ["TopMetal1", 703.6, 350.0], ["TopMetal1", 703.6, 550.0], ["TopMetal1", 703.6, 750.0],
    ["TopMetal1", 703.6, 950.0], ["TopMetal1", 703.6, 1150.0], ["TopMetal1", 703.6, 1350.0], ["TopMetal1", 703.6, 1550.0],
    ["TopMetal1", 779.2, 150.0], ["TopMetal1", 779.2, 350.0], ["TopMetal1", 779.2, 550.0], ["TopMetal1", 779.2, 750.0],
    ["TopMetal1", 779.2, 950.0], ["TopMetal1", 779.2, 1150.0], ["TopMetal1", 779.2, 1350.0], ["TopMetal1", 779.2, 1550.0],
    ["TopMetal1", 854.8, 150.0], ["TopMetal1", 854.8, 350.0], ["TopMetal1", 854.8, 550.0], ["TopMetal1", 854.8, 750.0],
    ["TopMetal1", 854.8, 950.0], ["TopMetal1", 854.8, 1150.0], ["TopMetal1", 854.8, 1350.0], ["TopMetal1", 854.8, 1550.0],
    ["TopMetal1", 930.4, 150.0], ["TopMetal1", 930.4, 350.0], ["TopMetal1", 930.4, 550.0], ["TopMetal1", 930.4, 750.0],
    ["TopMetal1", 930.4, 950.0], ["TopMetal1", 930.4, 1150.0], ["TopMetal1", 930.4, 1350.0], ["TopMetal1", 930.4, 1550.0],
    ["TopMetal1", 1006.0, 150.0], ["TopMetal1", 1006.0, 350.0], ["TopMetal1", 1006.0, 550.0], ["TopMetal1", 1006.0, 750.0],
    ["TopMetal1", 1006.0, 950.0], ["TopMetal1", 1006.0, 1150.0], ["TopMetal1", 1006.0, 1350.0], ["TopMetal1", 1006.0, 1550.0],
    ["TopMetal1", 1081.6, 150.0], ["TopMetal1", 1081.6, 350.0], ["TopMetal1", 1081.6, 550.0], ["TopMetal1", 1081.6, 750.0],
    ["TopMetal1", 1081.6, 950.0], ["TopMetal1", 1081.6, 1150.0], ["TopMetal1", 1081.6, 1350.0], ["TopMetal1", 1081.6, 1550.0],
    ["TopMetal1", 1157.2, 150.0], ["TopMetal1", 1157.2, 350.0], ["TopMetal1", 1157.2, 550.0], ["TopMetal1", 1157.2, 750.0],
    ["TopMetal1", 1157.2, 950.0], ["TopMetal1", 1157.2, 1150.0], ["TopMetal1", 1157.2, 1350.0], ["TopMetal1", 1157.2, 1550.0],
    ["TopMetal1", 1232.8, 150.0], ["TopMetal1", 1232.8, 350.0], ["TopMetal1", 1232.8, 550.0], ["TopMetal1", 1232.8, 750.0],
    ["TopMetal1", 1232.8, 950.0], ["TopMetal1", 1232.8, 1150.0], ["TopMetal1", 1232.8, 1350.0], ["TopMetal1", 1232.8, 1550.0],
    ["TopMetal1", 1308.4, 150.0], ["TopMetal1", 1308.4, 350.0], ["TopMetal1", 1308.4, 550.0], ["TopMetal1", 1308.4, 750.0],
    ["TopMetal1", 1308.4, 950.0], ["TopMetal1", 1308.4, 1150.0], ["TopMetal1", 1308.4, 1350.0], ["TopMetal1", 1308.4, 1550.0],
    ["TopMetal1", 1384.0, 150.0], ["TopMetal1", 1384.0, 350.0], ["TopMetal1", 1384.0, 550.0], ["TopMetal1", 1384.0, 750.0],
    ["TopMetal1", 1384.0, 950.0], ["TopMetal1", 1384.0, 1150.0], ["TopMetal1", 1384.0, 1350.0], ["TopMetal1", 1384.0, 1550.0],
    ["TopMetal1", 1459.6, 150.0], ["TopMetal1", 1459.6, 350.0], ["TopMetal1", 1459.6, 550.0], ["TopMetal1", 1459.6, 750.0],
    ["TopMetal1", 1459.6, 950.0], ["TopMetal1", 1459.6, 1150.0], ["TopMetal1", 1459.6, 1350.0], ["TopMetal1", 1459.6, 1550.0],
    ["TopMetal1", 1535.2, 150.0], ["TopMetal1", 1535.2, 350.0], ["TopMetal1", 1535.2, 550.0], ["TopMetal1", 1535.2, 750.0],
    ["TopMetal1", 1535.2, 950.0], ["TopMetal1", 1535.2, 1150.0], ["TopMetal1", 1535.2, 1350.0], ["TopMetal1", 1535.2, 1550.0],
    ["TopMetal1", 1610.8, 150.0], ["TopMetal1", 1610.8, 350.0], ["TopMetal1", 1610.8, 550.0], ["TopMetal1", 1610.8, 750.0],
    ["TopMetal1", 1610.8, 950.0], ["TopMetal1", 1610.8, 1150.0], ["TopMetal1", 1610.8, 1350.0], ["TopMetal1", 1610.8, 1550.0],
    ["TopMetal1", 1686.4, 150.0], ["TopMetal1", 1686.4, 350.0], ["TopMetal1", 1686.4, 550.0], ["TopMetal1", 1686.4, 750.0],
    ["TopMetal1", 1686.4, 950.0], ["TopMetal1", 1686.4, 1150.0], ["TopMetal1", 1686.4, 1350.0], ["TopMetal1", 1686.4, 1550.0],
    ["TopMetal1", 1762.0, 150.0], ["TopMetal1", 1762.0, 350.0], ["TopMetal1", 1762.0, 550.0], ["TopMetal1", 1762.0, 750.0],
    ["TopMetal1", 1762.0, 950.0], ["TopMetal1", 1762.0, 1150.0], ["TopMetal1", 1762.0, 1350.0], ["TopMetal1", 1762.0, 1550.0],
    ["TopMetal1", 1837.6, 150.0], ["TopMetal1", 1837.6, 350.0], ["TopMetal1", 1837.6, 550.0], ["TopMetal1", 1837.6, 750.0],
    ["TopMetal1", 1837.6, 950.0], ["TopMetal1", 1837.6, 1150.0], ["TopMetal1", 1837.6, 1350.0], ["TopMetal1", 1837.6, 1550.0],
    ["TopMetal1", 1913.2, 150.0], ["TopMetal1", 1913.2, 350.0], ["TopMetal1", 1913.2, 550.0], ["TopMetal1", 1913.2, 750.0],
    ["TopMetal1", 1913.2, 950.0], ["TopMetal1", 1913.2, 1150.0], ["TopMetal1", 1913.2, 1350.0], ["TopMetal1", 1913.2, 1550.0],
    ["TopMetal1", 1988.8, 150.0], ["TopMetal1", 1988.8, 350.0], ["TopMetal1", 1988.8, 550.0], ["TopMetal1", 1988.8, 750.0],
    ["TopMetal1", 1988.8, 950.0], ["TopMetal1", 1988.8, 1150.0], ["TopMetal1", 1988.8, 1350.0], ["TopMetal1", 1988.8, 1550.0],
    ["TopMetal1", 2064.4, 150.0], ["TopMetal1", 2064.4, 350.0], ["TopMetal1", 2064.4, 550.0], ["TopMetal1", 2064.4, 750.0],
    ["TopMetal1", 2064.4, 950.0], ["TopMetal1", 2064.4, 1150.0], ["TopMetal1", 2064.4, 1350.0], ["TopMetal1", 2064.4, 1550.0],
]
