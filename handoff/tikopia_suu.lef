# Written by scripts/views.tcl (write_abstract_lef, obstructions redrawn, antenna areas added)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tikopia_suu
  FOREIGN tikopia_suu 0 0 ;
  CLASS BLOCK ;
  SIZE 2506.56 BY 1670.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  1719.74 0 1719.94 0.72 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1632.38 0 1632.58 0.72 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1675.58 0 1675.78 0.72 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1649.66 0 1649.86 0.72 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1703.42 0 1703.62 0.72 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1676.54 0 1676.74 0.72 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1687.1 0 1687.3 0.72 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1659.26 0 1659.46 0.72 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1718.78 0 1718.98 0.72 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1633.34 0 1633.54 0.72 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1705.34 0 1705.54 0.72 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1678.46 0 1678.66 0.72 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1707.26 0 1707.46 0.72 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  1661.18 0 1661.38 0.72 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1679.42 0 1679.62 0.72 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1636.22 0 1636.42 0.72 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1706.3 0 1706.5 0.72 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1680.38 0 1680.58 0.72 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1717.82 0 1718.02 0.72 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1638.14 0 1638.34 0.72 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1714.94 0 1715.14 0.72 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1639.1 0 1639.3 0.72 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1642.94 0 1643.14 0.72 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1682.3 0 1682.5 0.72 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1708.22 0 1708.42 0.72 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1665.02 0 1665.22 0.72 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1683.26 0 1683.46 0.72 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1641.98 0 1642.18 0.72 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1709.18 0 1709.38 0.72 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1684.22 0 1684.42 0.72 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1630.46 0 1630.66 0.72 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  1666.94 0 1667.14 0.72 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  1710.14 0 1710.34 0.72 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  1644.86 0 1645.06 0.72 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  1635.26 0 1635.46 0.72 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  1686.14 0 1686.34 0.72 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1715.9 0 1716.1 0.72 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  1668.86 0 1669.06 0.72 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  1711.1 0 1711.3 0.72 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1647.74 0 1647.94 0.72 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1643.9 0 1644.1 0.72 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1688.06 0 1688.26 0.72 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1629.5 0 1629.7 0.72 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1712.06 0 1712.26 0.72 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1689.02 0 1689.22 0.72 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1640.06 0 1640.26 0.72 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1651.58 0 1651.78 0.72 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.3927 ;
    PORT
      LAYER Metal2 ;
        RECT  1689.98 0 1690.18 0.72 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1652.54 0 1652.74 0.72 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  1634.3 0 1634.5 0.72 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1690.94 0 1691.14 0.72 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1716.86 0 1717.06 0.72 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1654.46 0 1654.66 0.72 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1691.9 0 1692.1 0.72 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1723.58 0 1723.78 0.72 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1655.42 0 1655.62 0.72 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1674.62 0 1674.82 0.72 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1692.86 0 1693.06 0.72 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1645.82 0 1646.02 0.72 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1657.34 0 1657.54 0.72 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1693.82 0 1694.02 0.72 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1658.3 0 1658.5 0.72 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1631.42 0 1631.62 0.72 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1694.78 0 1694.98 0.72 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1641.02 0 1641.22 0.72 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1660.22 0 1660.42 0.72 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1677.5 0 1677.7 0.72 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1695.74 0 1695.94 0.72 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1648.7 0 1648.9 0.72 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1662.14 0 1662.34 0.72 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1653.5 0 1653.7 0.72 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1663.1 0 1663.3 0.72 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1696.7 0 1696.9 0.72 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1724.54 0 1724.74 0.72 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1726.46 0 1726.66 0.72 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1721.66 0 1721.86 0.72 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1720.7 0 1720.9 0.72 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1727.42 0 1727.62 0.72 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1664.06 0 1664.26 0.72 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1729.34 0 1729.54 0.72 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1725.5 0 1725.7 0.72 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1637.18 0 1637.38 0.72 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1697.66 0 1697.86 0.72 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1673.66 0 1673.86 0.72 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1665.98 0 1666.18 0.72 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1670.78 0 1670.98 0.72 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1698.62 0 1698.82 0.72 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1681.34 0 1681.54 0.72 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1667.9 0 1668.1 0.72 ;
    END
  END hwrite
  PIN m_depth_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1288.04 2506.56 1288.24 ;
    END
  END m_depth_tdata[0]
  PIN m_depth_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1272.08 2506.56 1272.28 ;
    END
  END m_depth_tdata[10]
  PIN m_depth_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1277.12 2506.56 1277.32 ;
    END
  END m_depth_tdata[11]
  PIN m_depth_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1283.84 2506.56 1284.04 ;
    END
  END m_depth_tdata[12]
  PIN m_depth_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1287.2 2506.56 1287.4 ;
    END
  END m_depth_tdata[13]
  PIN m_depth_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1277.96 2506.56 1278.16 ;
    END
  END m_depth_tdata[14]
  PIN m_depth_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1270.4 2506.56 1270.6 ;
    END
  END m_depth_tdata[15]
  PIN m_depth_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1284.68 2506.56 1284.88 ;
    END
  END m_depth_tdata[16]
  PIN m_depth_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1278.8 2506.56 1279 ;
    END
  END m_depth_tdata[17]
  PIN m_depth_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1274.6 2506.56 1274.8 ;
    END
  END m_depth_tdata[18]
  PIN m_depth_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1286.36 2506.56 1286.56 ;
    END
  END m_depth_tdata[19]
  PIN m_depth_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1279.64 2506.56 1279.84 ;
    END
  END m_depth_tdata[1]
  PIN m_depth_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1268.72 2506.56 1268.92 ;
    END
  END m_depth_tdata[20]
  PIN m_depth_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1275.44 2506.56 1275.64 ;
    END
  END m_depth_tdata[21]
  PIN m_depth_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1280.48 2506.56 1280.68 ;
    END
  END m_depth_tdata[22]
  PIN m_depth_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1271.24 2506.56 1271.44 ;
    END
  END m_depth_tdata[23]
  PIN m_depth_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1267.04 2506.56 1267.24 ;
    END
  END m_depth_tdata[2]
  PIN m_depth_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1281.32 2506.56 1281.52 ;
    END
  END m_depth_tdata[3]
  PIN m_depth_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1273.76 2506.56 1273.96 ;
    END
  END m_depth_tdata[4]
  PIN m_depth_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1272.92 2506.56 1273.12 ;
    END
  END m_depth_tdata[5]
  PIN m_depth_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1269.56 2506.56 1269.76 ;
    END
  END m_depth_tdata[6]
  PIN m_depth_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1282.16 2506.56 1282.36 ;
    END
  END m_depth_tdata[7]
  PIN m_depth_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1265.36 2506.56 1265.56 ;
    END
  END m_depth_tdata[8]
  PIN m_depth_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1285.52 2506.56 1285.72 ;
    END
  END m_depth_tdata[9]
  PIN m_depth_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1266.2 2506.56 1266.4 ;
    END
  END m_depth_tlast
  PIN m_depth_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1283 2506.56 1283.2 ;
    END
  END m_depth_tready
  PIN m_depth_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1267.88 2506.56 1268.08 ;
    END
  END m_depth_tuser
  PIN m_depth_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2505.84 1276.28 2506.56 1276.48 ;
    END
  END m_depth_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1700.54 0 1700.74 0.72 ;
    END
  END rst_n
  PIN s_left_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1395.56 0.72 1395.76 ;
    END
  END s_left_tdata[0]
  PIN s_left_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1397.24 0.72 1397.44 ;
    END
  END s_left_tdata[10]
  PIN s_left_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1381.28 0.72 1381.48 ;
    END
  END s_left_tdata[11]
  PIN s_left_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1385.48 0.72 1385.68 ;
    END
  END s_left_tdata[12]
  PIN s_left_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1334.24 0.72 1334.44 ;
    END
  END s_left_tdata[13]
  PIN s_left_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1369.52 0.72 1369.72 ;
    END
  END s_left_tdata[14]
  PIN s_left_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1293.08 0.72 1293.28 ;
    END
  END s_left_tdata[15]
  PIN s_left_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1295.6 0.72 1295.8 ;
    END
  END s_left_tdata[16]
  PIN s_left_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1299.8 0.72 1300 ;
    END
  END s_left_tdata[17]
  PIN s_left_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1296.44 0.72 1296.64 ;
    END
  END s_left_tdata[18]
  PIN s_left_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1359.44 0.72 1359.64 ;
    END
  END s_left_tdata[19]
  PIN s_left_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1389.68 0.72 1389.88 ;
    END
  END s_left_tdata[1]
  PIN s_left_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1393.88 0.72 1394.08 ;
    END
  END s_left_tdata[2]
  PIN s_left_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1382.12 0.72 1382.32 ;
    END
  END s_left_tdata[3]
  PIN s_left_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1399.76 0.72 1399.96 ;
    END
  END s_left_tdata[4]
  PIN s_left_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1376.24 0.72 1376.44 ;
    END
  END s_left_tdata[5]
  PIN s_left_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1384.64 0.72 1384.84 ;
    END
  END s_left_tdata[6]
  PIN s_left_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1367 0.72 1367.2 ;
    END
  END s_left_tdata[7]
  PIN s_left_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1346.84 0.72 1347.04 ;
    END
  END s_left_tdata[8]
  PIN s_left_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1393.04 0.72 1393.24 ;
    END
  END s_left_tdata[9]
  PIN s_left_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1270.4 0.72 1270.6 ;
    END
  END s_left_tlast
  PIN s_left_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1266.2 0.72 1266.4 ;
    END
  END s_left_tready
  PIN s_left_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1267.04 0.72 1267.24 ;
    END
  END s_left_tuser
  PIN s_left_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1267.88 0.72 1268.08 ;
    END
  END s_left_tvalid
  PIN s_right_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1336.76 0.72 1336.96 ;
    END
  END s_right_tdata[0]
  PIN s_right_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1293.92 0.72 1294.12 ;
    END
  END s_right_tdata[1]
  PIN s_right_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1344.32 0.72 1344.52 ;
    END
  END s_right_tdata[2]
  PIN s_right_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1298.12 0.72 1298.32 ;
    END
  END s_right_tdata[3]
  PIN s_right_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1297.28 0.72 1297.48 ;
    END
  END s_right_tdata[4]
  PIN s_right_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1288.88 0.72 1289.08 ;
    END
  END s_right_tdata[5]
  PIN s_right_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1294.76 0.72 1294.96 ;
    END
  END s_right_tdata[6]
  PIN s_right_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1298.96 0.72 1299.16 ;
    END
  END s_right_tdata[7]
  PIN s_right_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1269.56 0.72 1269.76 ;
    END
  END s_right_tlast
  PIN s_right_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1265.36 0.72 1265.56 ;
    END
  END s_right_tready
  PIN s_right_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1271.24 0.72 1271.44 ;
    END
  END s_right_tuser
  PIN s_right_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1268.72 0.72 1268.92 ;
    END
  END s_right_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1728.38 0 1728.58 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1699.58 0 1699.78 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1713.02 0 1713.22 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1669.82 0 1670.02 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1646.78 0 1646.98 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  1704.38 0 1704.58 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1650.62 0 1650.82 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  1995.26 0 1995.46 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  1671.74 0 1671.94 0.72 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.5496 ;
    ANTENNADIFFAREA 4.0308 ;
    PORT
      LAYER Metal2 ;
        RECT  1722.62 0 1722.82 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1713.98 0 1714.18 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1672.7 0 1672.9 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1701.5 0 1701.7 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  1685.18 0 1685.38 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1656.38 0 1656.58 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  1951.1 0 1951.3 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal2 ;
        RECT  2421.5 0 2421.7 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  1702.46 0 1702.66 0.72 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2441.78 10.71 2443.98 1659.64 ;
        RECT  2366.18 10.71 2368.38 1659.64 ;
        RECT  2290.58 10.71 2292.78 1659.64 ;
        RECT  2214.98 10.71 2217.18 1659.64 ;
        RECT  2139.38 10.71 2141.58 1659.64 ;
        RECT  2063.78 10.71 2065.98 1659.64 ;
        RECT  1988.18 10.71 1990.38 1659.64 ;
        RECT  1912.58 10.71 1914.78 1659.64 ;
        RECT  1836.98 10.71 1839.18 1659.64 ;
        RECT  1761.38 10.71 1763.58 1659.64 ;
        RECT  1685.78 10.71 1687.98 1659.64 ;
        RECT  1610.18 11.12 1612.38 1660.05 ;
        RECT  1534.58 11.12 1536.78 1660.05 ;
        RECT  1458.98 11.12 1461.18 1660.05 ;
        RECT  1383.38 11.12 1385.58 1660.05 ;
        RECT  1307.78 11.12 1309.98 1660.05 ;
        RECT  1232.18 11.12 1234.38 1660.05 ;
        RECT  1156.58 11.12 1158.78 1660.05 ;
        RECT  1080.98 11.12 1083.18 1660.05 ;
        RECT  1005.38 11.12 1007.58 1660.05 ;
        RECT  929.78 11.12 931.98 1660.05 ;
        RECT  854.18 11.12 856.38 1660.05 ;
        RECT  778.58 11.12 780.78 1659.64 ;
        RECT  702.98 11.12 705.18 1659.64 ;
        RECT  627.38 11.12 629.58 1659.64 ;
        RECT  551.78 11.12 553.98 1659.64 ;
        RECT  476.18 11.12 478.38 1659.64 ;
        RECT  400.58 11.12 402.78 1659.64 ;
        RECT  324.98 11.12 327.18 1659.64 ;
        RECT  249.38 11.12 251.58 1659.64 ;
        RECT  173.78 11.12 175.98 1659.64 ;
        RECT  98.18 11.12 100.38 1659.64 ;
        RECT  22.58 11.12 24.78 1659.64 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2479.58 11.12 2481.78 1659.64 ;
        RECT  2403.98 11.12 2406.18 1659.64 ;
        RECT  2328.38 11.12 2330.58 1659.64 ;
        RECT  2252.78 11.12 2254.98 1659.64 ;
        RECT  2177.18 11.12 2179.38 1659.64 ;
        RECT  2101.58 11.12 2103.78 1659.64 ;
        RECT  2025.98 11.12 2028.18 1659.64 ;
        RECT  1950.38 11.12 1952.58 1659.64 ;
        RECT  1874.78 11.12 1876.98 1659.64 ;
        RECT  1799.18 11.12 1801.38 1659.64 ;
        RECT  1723.58 11.12 1725.78 1659.64 ;
        RECT  1647.98 11.12 1650.18 1659.64 ;
        RECT  1572.38 11.12 1574.58 1659.64 ;
        RECT  1496.78 11.12 1498.98 1659.64 ;
        RECT  1421.18 11.12 1423.38 1659.64 ;
        RECT  1345.58 11.12 1347.78 1659.64 ;
        RECT  1269.98 11.12 1272.18 1659.64 ;
        RECT  1194.38 11.12 1196.58 1659.64 ;
        RECT  1118.78 11.12 1120.98 1659.64 ;
        RECT  1043.18 11.12 1045.38 1659.64 ;
        RECT  967.58 11.12 969.78 1659.64 ;
        RECT  891.98 11.12 894.18 1659.64 ;
        RECT  816.38 11.12 818.58 1659.64 ;
        RECT  740.78 11.12 742.98 1659.64 ;
        RECT  665.18 11.12 667.38 1659.64 ;
        RECT  589.58 11.12 591.78 1659.64 ;
        RECT  513.98 11.12 516.18 1659.64 ;
        RECT  438.38 11.12 440.58 1659.64 ;
        RECT  362.78 11.12 364.98 1659.64 ;
        RECT  287.18 11.12 289.38 1659.64 ;
        RECT  211.58 11.12 213.78 1659.64 ;
        RECT  135.98 11.12 138.18 1659.64 ;
        RECT  60.38 11.12 62.58 1659.64 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 2506.560 1670.760 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 1629.290 0.930 ;
      RECT 1629.910 0.000 1630.250 0.930 ;
      RECT 1630.870 0.000 1631.210 0.930 ;
      RECT 1631.830 0.000 1632.170 0.930 ;
      RECT 1632.790 0.000 1633.130 0.930 ;
      RECT 1633.750 0.000 1634.090 0.930 ;
      RECT 1634.710 0.000 1635.050 0.930 ;
      RECT 1635.670 0.000 1636.010 0.930 ;
      RECT 1636.630 0.000 1636.970 0.930 ;
      RECT 1637.590 0.000 1637.930 0.930 ;
      RECT 1638.550 0.000 1638.890 0.930 ;
      RECT 1639.510 0.000 1639.850 0.930 ;
      RECT 1640.470 0.000 1640.810 0.930 ;
      RECT 1641.430 0.000 1641.770 0.930 ;
      RECT 1642.390 0.000 1642.730 0.930 ;
      RECT 1643.350 0.000 1643.690 0.930 ;
      RECT 1644.310 0.000 1644.650 0.930 ;
      RECT 1645.270 0.000 1645.610 0.930 ;
      RECT 1646.230 0.000 1646.570 0.930 ;
      RECT 1647.190 0.000 1647.530 0.930 ;
      RECT 1648.150 0.000 1648.490 0.930 ;
      RECT 1649.110 0.000 1649.450 0.930 ;
      RECT 1650.070 0.000 1650.410 0.930 ;
      RECT 1651.030 0.000 1651.370 0.930 ;
      RECT 1651.990 0.000 1652.330 0.930 ;
      RECT 1652.950 0.000 1653.290 0.930 ;
      RECT 1653.910 0.000 1654.250 0.930 ;
      RECT 1654.870 0.000 1655.210 0.930 ;
      RECT 1655.830 0.000 1656.170 0.930 ;
      RECT 1656.790 0.000 1657.130 0.930 ;
      RECT 1657.750 0.000 1658.090 0.930 ;
      RECT 1658.710 0.000 1659.050 0.930 ;
      RECT 1659.670 0.000 1660.010 0.930 ;
      RECT 1660.630 0.000 1660.970 0.930 ;
      RECT 1661.590 0.000 1661.930 0.930 ;
      RECT 1662.550 0.000 1662.890 0.930 ;
      RECT 1663.510 0.000 1663.850 0.930 ;
      RECT 1664.470 0.000 1664.810 0.930 ;
      RECT 1665.430 0.000 1665.770 0.930 ;
      RECT 1666.390 0.000 1666.730 0.930 ;
      RECT 1667.350 0.000 1667.690 0.930 ;
      RECT 1668.310 0.000 1668.650 0.930 ;
      RECT 1669.270 0.000 1669.610 0.930 ;
      RECT 1670.230 0.000 1670.570 0.930 ;
      RECT 1671.190 0.000 1671.530 0.930 ;
      RECT 1672.150 0.000 1672.490 0.930 ;
      RECT 1673.110 0.000 1673.450 0.930 ;
      RECT 1674.070 0.000 1674.410 0.930 ;
      RECT 1675.030 0.000 1675.370 0.930 ;
      RECT 1675.990 0.000 1676.330 0.930 ;
      RECT 1676.950 0.000 1677.290 0.930 ;
      RECT 1677.910 0.000 1678.250 0.930 ;
      RECT 1678.870 0.000 1679.210 0.930 ;
      RECT 1679.830 0.000 1680.170 0.930 ;
      RECT 1680.790 0.000 1681.130 0.930 ;
      RECT 1681.750 0.000 1682.090 0.930 ;
      RECT 1682.710 0.000 1683.050 0.930 ;
      RECT 1683.670 0.000 1684.010 0.930 ;
      RECT 1684.630 0.000 1684.970 0.930 ;
      RECT 1685.590 0.000 1685.930 0.930 ;
      RECT 1686.550 0.000 1686.890 0.930 ;
      RECT 1687.510 0.000 1687.850 0.930 ;
      RECT 1688.470 0.000 1688.810 0.930 ;
      RECT 1689.430 0.000 1689.770 0.930 ;
      RECT 1690.390 0.000 1690.730 0.930 ;
      RECT 1691.350 0.000 1691.690 0.930 ;
      RECT 1692.310 0.000 1692.650 0.930 ;
      RECT 1693.270 0.000 1693.610 0.930 ;
      RECT 1694.230 0.000 1694.570 0.930 ;
      RECT 1695.190 0.000 1695.530 0.930 ;
      RECT 1696.150 0.000 1696.490 0.930 ;
      RECT 1697.110 0.000 1697.450 0.930 ;
      RECT 1698.070 0.000 1698.410 0.930 ;
      RECT 1699.030 0.000 1699.370 0.930 ;
      RECT 1699.990 0.000 1700.330 0.930 ;
      RECT 1700.950 0.000 1701.290 0.930 ;
      RECT 1701.910 0.000 1702.250 0.930 ;
      RECT 1702.870 0.000 1703.210 0.930 ;
      RECT 1703.830 0.000 1704.170 0.930 ;
      RECT 1704.790 0.000 1705.130 0.930 ;
      RECT 1705.750 0.000 1706.090 0.930 ;
      RECT 1706.710 0.000 1707.050 0.930 ;
      RECT 1707.670 0.000 1708.010 0.930 ;
      RECT 1708.630 0.000 1708.970 0.930 ;
      RECT 1709.590 0.000 1709.930 0.930 ;
      RECT 1710.550 0.000 1710.890 0.930 ;
      RECT 1711.510 0.000 1711.850 0.930 ;
      RECT 1712.470 0.000 1712.810 0.930 ;
      RECT 1713.430 0.000 1713.770 0.930 ;
      RECT 1714.390 0.000 1714.730 0.930 ;
      RECT 1715.350 0.000 1715.690 0.930 ;
      RECT 1716.310 0.000 1716.650 0.930 ;
      RECT 1717.270 0.000 1717.610 0.930 ;
      RECT 1718.230 0.000 1718.570 0.930 ;
      RECT 1719.190 0.000 1719.530 0.930 ;
      RECT 1720.150 0.000 1720.490 0.930 ;
      RECT 1721.110 0.000 1721.450 0.930 ;
      RECT 1722.070 0.000 1722.410 0.930 ;
      RECT 1723.030 0.000 1723.370 0.930 ;
      RECT 1723.990 0.000 1724.330 0.930 ;
      RECT 1724.950 0.000 1725.290 0.930 ;
      RECT 1725.910 0.000 1726.250 0.930 ;
      RECT 1726.870 0.000 1727.210 0.930 ;
      RECT 1727.830 0.000 1728.170 0.930 ;
      RECT 1728.790 0.000 1729.130 0.930 ;
      RECT 1729.750 0.000 1950.890 0.930 ;
      RECT 1951.510 0.000 1995.050 0.930 ;
      RECT 1995.670 0.000 2421.290 0.930 ;
      RECT 2421.910 0.000 2506.560 0.930 ;
      RECT 0.000 0.930 2506.560 1670.760 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 2506.560 1265.150 ;
      RECT 0.930 1265.150 2505.630 1265.770 ;
      RECT 0.000 1265.770 2506.560 1265.990 ;
      RECT 0.930 1265.990 2505.630 1266.610 ;
      RECT 0.000 1266.610 2506.560 1266.830 ;
      RECT 0.930 1266.830 2505.630 1267.450 ;
      RECT 0.000 1267.450 2506.560 1267.670 ;
      RECT 0.930 1267.670 2505.630 1268.290 ;
      RECT 0.000 1268.290 2506.560 1268.510 ;
      RECT 0.930 1268.510 2505.630 1269.130 ;
      RECT 0.000 1269.130 2506.560 1269.350 ;
      RECT 0.930 1269.350 2505.630 1269.970 ;
      RECT 0.000 1269.970 2506.560 1270.190 ;
      RECT 0.930 1270.190 2505.630 1270.810 ;
      RECT 0.000 1270.810 2506.560 1271.030 ;
      RECT 0.930 1271.030 2505.630 1271.650 ;
      RECT 0.000 1271.650 2506.560 1271.870 ;
      RECT 0.000 1271.870 2505.630 1272.490 ;
      RECT 0.000 1272.490 2506.560 1272.710 ;
      RECT 0.000 1272.710 2505.630 1273.330 ;
      RECT 0.000 1273.330 2506.560 1273.550 ;
      RECT 0.000 1273.550 2505.630 1274.170 ;
      RECT 0.000 1274.170 2506.560 1274.390 ;
      RECT 0.000 1274.390 2505.630 1275.010 ;
      RECT 0.000 1275.010 2506.560 1275.230 ;
      RECT 0.000 1275.230 2505.630 1275.850 ;
      RECT 0.000 1275.850 2506.560 1276.070 ;
      RECT 0.000 1276.070 2505.630 1276.690 ;
      RECT 0.000 1276.690 2506.560 1276.910 ;
      RECT 0.000 1276.910 2505.630 1277.530 ;
      RECT 0.000 1277.530 2506.560 1277.750 ;
      RECT 0.000 1277.750 2505.630 1278.370 ;
      RECT 0.000 1278.370 2506.560 1278.590 ;
      RECT 0.000 1278.590 2505.630 1279.210 ;
      RECT 0.000 1279.210 2506.560 1279.430 ;
      RECT 0.000 1279.430 2505.630 1280.050 ;
      RECT 0.000 1280.050 2506.560 1280.270 ;
      RECT 0.000 1280.270 2505.630 1280.890 ;
      RECT 0.000 1280.890 2506.560 1281.110 ;
      RECT 0.000 1281.110 2505.630 1281.730 ;
      RECT 0.000 1281.730 2506.560 1281.950 ;
      RECT 0.000 1281.950 2505.630 1282.570 ;
      RECT 0.000 1282.570 2506.560 1282.790 ;
      RECT 0.000 1282.790 2505.630 1283.410 ;
      RECT 0.000 1283.410 2506.560 1283.630 ;
      RECT 0.000 1283.630 2505.630 1284.250 ;
      RECT 0.000 1284.250 2506.560 1284.470 ;
      RECT 0.000 1284.470 2505.630 1285.090 ;
      RECT 0.000 1285.090 2506.560 1285.310 ;
      RECT 0.000 1285.310 2505.630 1285.930 ;
      RECT 0.000 1285.930 2506.560 1286.150 ;
      RECT 0.000 1286.150 2505.630 1286.770 ;
      RECT 0.000 1286.770 2506.560 1286.990 ;
      RECT 0.000 1286.990 2505.630 1287.610 ;
      RECT 0.000 1287.610 2506.560 1287.830 ;
      RECT 0.000 1287.830 2505.630 1288.450 ;
      RECT 0.000 1288.450 2506.560 1288.670 ;
      RECT 0.930 1288.670 2506.560 1289.290 ;
      RECT 0.000 1289.290 2506.560 1292.870 ;
      RECT 0.930 1292.870 2506.560 1293.490 ;
      RECT 0.000 1293.490 2506.560 1293.710 ;
      RECT 0.930 1293.710 2506.560 1294.330 ;
      RECT 0.000 1294.330 2506.560 1294.550 ;
      RECT 0.930 1294.550 2506.560 1295.170 ;
      RECT 0.000 1295.170 2506.560 1295.390 ;
      RECT 0.930 1295.390 2506.560 1296.010 ;
      RECT 0.000 1296.010 2506.560 1296.230 ;
      RECT 0.930 1296.230 2506.560 1296.850 ;
      RECT 0.000 1296.850 2506.560 1297.070 ;
      RECT 0.930 1297.070 2506.560 1297.690 ;
      RECT 0.000 1297.690 2506.560 1297.910 ;
      RECT 0.930 1297.910 2506.560 1298.530 ;
      RECT 0.000 1298.530 2506.560 1298.750 ;
      RECT 0.930 1298.750 2506.560 1299.370 ;
      RECT 0.000 1299.370 2506.560 1299.590 ;
      RECT 0.930 1299.590 2506.560 1300.210 ;
      RECT 0.000 1300.210 2506.560 1334.030 ;
      RECT 0.930 1334.030 2506.560 1334.650 ;
      RECT 0.000 1334.650 2506.560 1336.550 ;
      RECT 0.930 1336.550 2506.560 1337.170 ;
      RECT 0.000 1337.170 2506.560 1344.110 ;
      RECT 0.930 1344.110 2506.560 1344.730 ;
      RECT 0.000 1344.730 2506.560 1346.630 ;
      RECT 0.930 1346.630 2506.560 1347.250 ;
      RECT 0.000 1347.250 2506.560 1359.230 ;
      RECT 0.930 1359.230 2506.560 1359.850 ;
      RECT 0.000 1359.850 2506.560 1366.790 ;
      RECT 0.930 1366.790 2506.560 1367.410 ;
      RECT 0.000 1367.410 2506.560 1369.310 ;
      RECT 0.930 1369.310 2506.560 1369.930 ;
      RECT 0.000 1369.930 2506.560 1376.030 ;
      RECT 0.930 1376.030 2506.560 1376.650 ;
      RECT 0.000 1376.650 2506.560 1381.070 ;
      RECT 0.930 1381.070 2506.560 1381.690 ;
      RECT 0.000 1381.690 2506.560 1381.910 ;
      RECT 0.930 1381.910 2506.560 1382.530 ;
      RECT 0.000 1382.530 2506.560 1384.430 ;
      RECT 0.930 1384.430 2506.560 1385.050 ;
      RECT 0.000 1385.050 2506.560 1385.270 ;
      RECT 0.930 1385.270 2506.560 1385.890 ;
      RECT 0.000 1385.890 2506.560 1389.470 ;
      RECT 0.930 1389.470 2506.560 1390.090 ;
      RECT 0.000 1390.090 2506.560 1392.830 ;
      RECT 0.930 1392.830 2506.560 1393.450 ;
      RECT 0.000 1393.450 2506.560 1393.670 ;
      RECT 0.930 1393.670 2506.560 1394.290 ;
      RECT 0.000 1394.290 2506.560 1395.350 ;
      RECT 0.930 1395.350 2506.560 1395.970 ;
      RECT 0.000 1395.970 2506.560 1397.030 ;
      RECT 0.930 1397.030 2506.560 1397.650 ;
      RECT 0.000 1397.650 2506.560 1399.550 ;
      RECT 0.930 1399.550 2506.560 1400.170 ;
      RECT 0.000 1400.170 2506.560 1670.760 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 2506.560 1670.760 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 2506.560 1670.760 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 2506.560 9.070 ;
      RECT 0.000 9.070 1684.140 9.480 ;
      RECT 1689.620 9.070 1759.740 9.480 ;
      RECT 1765.220 9.070 1835.340 9.480 ;
      RECT 1840.820 9.070 1910.940 9.480 ;
      RECT 1916.420 9.070 1986.540 9.480 ;
      RECT 1992.020 9.070 2062.140 9.480 ;
      RECT 2067.620 9.070 2137.740 9.480 ;
      RECT 2143.220 9.070 2213.340 9.480 ;
      RECT 2218.820 9.070 2288.940 9.480 ;
      RECT 2294.420 9.070 2364.540 9.480 ;
      RECT 2370.020 9.070 2440.140 9.480 ;
      RECT 2445.620 9.070 2506.560 9.480 ;
      RECT 0.000 9.480 20.940 1661.280 ;
      RECT 26.420 9.480 58.740 1661.280 ;
      RECT 64.220 9.480 96.540 1661.280 ;
      RECT 102.020 9.480 134.340 1661.280 ;
      RECT 139.820 9.480 172.140 1661.280 ;
      RECT 177.620 9.480 209.940 1661.280 ;
      RECT 215.420 9.480 247.740 1661.280 ;
      RECT 253.220 9.480 285.540 1661.280 ;
      RECT 291.020 9.480 323.340 1661.280 ;
      RECT 328.820 9.480 361.140 1661.280 ;
      RECT 366.620 9.480 398.940 1661.280 ;
      RECT 404.420 9.480 436.740 1661.280 ;
      RECT 442.220 9.480 474.540 1661.280 ;
      RECT 480.020 9.480 512.340 1661.280 ;
      RECT 517.820 9.480 550.140 1661.280 ;
      RECT 555.620 9.480 587.940 1661.280 ;
      RECT 593.420 9.480 625.740 1661.280 ;
      RECT 631.220 9.480 663.540 1661.280 ;
      RECT 669.020 9.480 701.340 1661.280 ;
      RECT 706.820 9.480 739.140 1661.280 ;
      RECT 744.620 9.480 776.940 1661.280 ;
      RECT 782.420 9.480 814.740 1661.280 ;
      RECT 820.220 9.480 852.540 1661.280 ;
      RECT 858.020 9.480 890.340 1661.280 ;
      RECT 895.820 9.480 928.140 1661.280 ;
      RECT 933.620 9.480 965.940 1661.280 ;
      RECT 971.420 9.480 1003.740 1661.280 ;
      RECT 1009.220 9.480 1041.540 1661.280 ;
      RECT 1047.020 9.480 1079.340 1661.280 ;
      RECT 1084.820 9.480 1117.140 1661.280 ;
      RECT 1122.620 9.480 1154.940 1661.280 ;
      RECT 1160.420 9.480 1192.740 1661.280 ;
      RECT 1198.220 9.480 1230.540 1661.280 ;
      RECT 1236.020 9.480 1268.340 1661.280 ;
      RECT 1273.820 9.480 1306.140 1661.280 ;
      RECT 1311.620 9.480 1343.940 1661.280 ;
      RECT 1349.420 9.480 1381.740 1661.280 ;
      RECT 1387.220 9.480 1419.540 1661.280 ;
      RECT 1425.020 9.480 1457.340 1661.280 ;
      RECT 1462.820 9.480 1495.140 1661.280 ;
      RECT 1500.620 9.480 1532.940 1661.280 ;
      RECT 1538.420 9.480 1570.740 1661.280 ;
      RECT 1576.220 9.480 1608.540 1661.280 ;
      RECT 1614.020 9.480 1646.340 1661.280 ;
      RECT 1651.820 9.480 1684.140 1661.280 ;
      RECT 1689.620 9.480 1721.940 1661.280 ;
      RECT 1727.420 9.480 1759.740 1661.280 ;
      RECT 1765.220 9.480 1797.540 1661.280 ;
      RECT 1803.020 9.480 1835.340 1661.280 ;
      RECT 1840.820 9.480 1873.140 1661.280 ;
      RECT 1878.620 9.480 1910.940 1661.280 ;
      RECT 1916.420 9.480 1948.740 1661.280 ;
      RECT 1954.220 9.480 1986.540 1661.280 ;
      RECT 1992.020 9.480 2024.340 1661.280 ;
      RECT 2029.820 9.480 2062.140 1661.280 ;
      RECT 2067.620 9.480 2099.940 1661.280 ;
      RECT 2105.420 9.480 2137.740 1661.280 ;
      RECT 2143.220 9.480 2175.540 1661.280 ;
      RECT 2181.020 9.480 2213.340 1661.280 ;
      RECT 2218.820 9.480 2251.140 1661.280 ;
      RECT 2256.620 9.480 2288.940 1661.280 ;
      RECT 2294.420 9.480 2326.740 1661.280 ;
      RECT 2332.220 9.480 2364.540 1661.280 ;
      RECT 2370.020 9.480 2402.340 1661.280 ;
      RECT 2407.820 9.480 2440.140 1661.280 ;
      RECT 2445.620 9.480 2477.940 1661.280 ;
      RECT 2483.420 9.480 2506.560 1661.280 ;
      RECT 0.000 1661.280 852.540 1661.690 ;
      RECT 858.020 1661.280 928.140 1661.690 ;
      RECT 933.620 1661.280 1003.740 1661.690 ;
      RECT 1009.220 1661.280 1079.340 1661.690 ;
      RECT 1084.820 1661.280 1154.940 1661.690 ;
      RECT 1160.420 1661.280 1230.540 1661.690 ;
      RECT 1236.020 1661.280 1306.140 1661.690 ;
      RECT 1311.620 1661.280 1381.740 1661.690 ;
      RECT 1387.220 1661.280 1457.340 1661.690 ;
      RECT 1462.820 1661.280 1532.940 1661.690 ;
      RECT 1538.420 1661.280 1608.540 1661.690 ;
      RECT 1614.020 1661.280 2506.560 1661.690 ;
      RECT 0.000 1661.690 2506.560 1670.760 ;
  END
END tikopia_suu
END LIBRARY
