# Abstract of duc, written by make handoff (scripts/handoff_layout.tcl) from
# the final database. The commit and database are in views/manifest.txt.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO duc
  FOREIGN duc 0 0 ;
  CLASS BLOCK ;
  SIZE 352.458 BY 249.48 ;
  PIN core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.216 249 171.24 249.48 ;
    END
  END core_n
  PIN core_w
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.2 249 169.224 249.48 ;
    END
  END core_w
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.144 0.48 78.168 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.48 70.92 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.128 0.48 70.152 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.424 0.48 77.448 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.704 0.48 76.728 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.984 0.48 76.008 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.216 0.48 75.24 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.48 74.52 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.776 0.48 73.8 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.48 73.08 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.48 72.36 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.48 71.64 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.216 249 177.24 249.48 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.48 40.344 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.072 0.48 33.096 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.352 0.48 32.376 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.584 0.48 31.608 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.864 0.48 30.888 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.144 0.48 30.168 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.424 0.48 29.448 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.704 0.48 28.728 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.984 0.48 28.008 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.264 0.48 27.288 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.496 0.48 26.52 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.48 39.624 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.48 25.8 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.056 0.48 25.08 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.336 0.48 24.36 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.48 23.64 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.896 0.48 22.92 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.128 0.48 22.152 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.408 0.48 21.432 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.48 20.712 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.968 0.48 19.992 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.248 0.48 19.272 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.48 38.904 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.528 0.48 18.552 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.808 0.48 17.832 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.16 0.48 38.184 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.44 0.48 37.464 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.672 0.48 36.696 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.952 0.48 35.976 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.232 0.48 35.256 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.512 0.48 34.536 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.792 0.48 33.816 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.48 41.832 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.48 41.064 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.216 249 183.24 249.48 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.04 0.48 17.064 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.48 78.888 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.248 0.48 67.272 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.528 0.48 66.552 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.76 0.48 65.784 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.48 69.432 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.688 0.48 68.712 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.04 0.48 65.064 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.48 57.816 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.072 0.48 57.096 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.48 56.376 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.48 55.608 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.48 54.888 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.48 54.168 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.424 0.48 53.448 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.48 52.728 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.984 0.48 52.008 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.48 51.24 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.32 0.48 64.344 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.48 50.52 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.776 0.48 49.8 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.056 0.48 49.08 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.336 0.48 48.36 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.616 0.48 47.64 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.896 0.48 46.92 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.128 0.48 46.152 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.408 0.48 45.432 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.688 0.48 44.712 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.968 0.48 43.992 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.6 0.48 63.624 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.248 0.48 43.272 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.528 0.48 42.552 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.48 62.904 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.16 0.48 62.184 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.48 61.464 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.672 0.48 60.696 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.48 59.976 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.48 59.256 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.512 0.48 58.536 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.968 0.48 67.992 ;
    END
  END hwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.2 249 181.224 249.48 ;
    END
  END rst_n
  PIN sc_carrier[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.84 0 261.864 0.48 ;
    END
  END sc_carrier[0]
  PIN sc_carrier[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.432 0 264.456 0.48 ;
    END
  END sc_carrier[1]
  PIN sc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 0 87.96 0.48 ;
    END
  END sc_data[0]
  PIN sc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.904 0 113.928 0.48 ;
    END
  END sc_data[10]
  PIN sc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.496 0 116.52 0.48 ;
    END
  END sc_data[11]
  PIN sc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.088 0 119.112 0.48 ;
    END
  END sc_data[12]
  PIN sc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.68 0 121.704 0.48 ;
    END
  END sc_data[13]
  PIN sc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.272 0 124.296 0.48 ;
    END
  END sc_data[14]
  PIN sc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 0 126.936 0.48 ;
    END
  END sc_data[15]
  PIN sc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.504 0 129.528 0.48 ;
    END
  END sc_data[16]
  PIN sc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.096 0 132.12 0.48 ;
    END
  END sc_data[17]
  PIN sc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 0 134.712 0.48 ;
    END
  END sc_data[18]
  PIN sc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 0 137.304 0.48 ;
    END
  END sc_data[19]
  PIN sc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.48 ;
    END
  END sc_data[1]
  PIN sc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 0 139.896 0.48 ;
    END
  END sc_data[20]
  PIN sc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 0 142.488 0.48 ;
    END
  END sc_data[21]
  PIN sc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 0 145.08 0.48 ;
    END
  END sc_data[22]
  PIN sc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.648 0 147.672 0.48 ;
    END
  END sc_data[23]
  PIN sc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.24 0 150.264 0.48 ;
    END
  END sc_data[24]
  PIN sc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.832 0 152.856 0.48 ;
    END
  END sc_data[25]
  PIN sc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 0 155.448 0.48 ;
    END
  END sc_data[26]
  PIN sc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.016 0 158.04 0.48 ;
    END
  END sc_data[27]
  PIN sc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.608 0 160.632 0.48 ;
    END
  END sc_data[28]
  PIN sc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.248 0 163.272 0.48 ;
    END
  END sc_data[29]
  PIN sc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 0 93.192 0.48 ;
    END
  END sc_data[2]
  PIN sc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.84 0 165.864 0.48 ;
    END
  END sc_data[30]
  PIN sc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.432 0 168.456 0.48 ;
    END
  END sc_data[31]
  PIN sc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.024 0 171.048 0.48 ;
    END
  END sc_data[32]
  PIN sc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.616 0 173.64 0.48 ;
    END
  END sc_data[33]
  PIN sc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.208 0 176.232 0.48 ;
    END
  END sc_data[34]
  PIN sc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.8 0 178.824 0.48 ;
    END
  END sc_data[35]
  PIN sc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.392 0 181.416 0.48 ;
    END
  END sc_data[36]
  PIN sc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.984 0 184.008 0.48 ;
    END
  END sc_data[37]
  PIN sc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.576 0 186.6 0.48 ;
    END
  END sc_data[38]
  PIN sc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.168 0 189.192 0.48 ;
    END
  END sc_data[39]
  PIN sc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 0 95.784 0.48 ;
    END
  END sc_data[3]
  PIN sc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.76 0 191.784 0.48 ;
    END
  END sc_data[40]
  PIN sc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.352 0 194.376 0.48 ;
    END
  END sc_data[41]
  PIN sc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.944 0 196.968 0.48 ;
    END
  END sc_data[42]
  PIN sc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.584 0 199.608 0.48 ;
    END
  END sc_data[43]
  PIN sc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.176 0 202.2 0.48 ;
    END
  END sc_data[44]
  PIN sc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.768 0 204.792 0.48 ;
    END
  END sc_data[45]
  PIN sc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.36 0 207.384 0.48 ;
    END
  END sc_data[46]
  PIN sc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.952 0 209.976 0.48 ;
    END
  END sc_data[47]
  PIN sc_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.544 0 212.568 0.48 ;
    END
  END sc_data[48]
  PIN sc_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.136 0 215.16 0.48 ;
    END
  END sc_data[49]
  PIN sc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 0 98.376 0.48 ;
    END
  END sc_data[4]
  PIN sc_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.728 0 217.752 0.48 ;
    END
  END sc_data[50]
  PIN sc_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.32 0 220.344 0.48 ;
    END
  END sc_data[51]
  PIN sc_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.912 0 222.936 0.48 ;
    END
  END sc_data[52]
  PIN sc_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.504 0 225.528 0.48 ;
    END
  END sc_data[53]
  PIN sc_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.096 0 228.12 0.48 ;
    END
  END sc_data[54]
  PIN sc_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.688 0 230.712 0.48 ;
    END
  END sc_data[55]
  PIN sc_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.328 0 233.352 0.48 ;
    END
  END sc_data[56]
  PIN sc_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.92 0 235.944 0.48 ;
    END
  END sc_data[57]
  PIN sc_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.512 0 238.536 0.48 ;
    END
  END sc_data[58]
  PIN sc_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.104 0 241.128 0.48 ;
    END
  END sc_data[59]
  PIN sc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 0 100.968 0.48 ;
    END
  END sc_data[5]
  PIN sc_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.696 0 243.72 0.48 ;
    END
  END sc_data[60]
  PIN sc_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.288 0 246.312 0.48 ;
    END
  END sc_data[61]
  PIN sc_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.88 0 248.904 0.48 ;
    END
  END sc_data[62]
  PIN sc_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.472 0 251.496 0.48 ;
    END
  END sc_data[63]
  PIN sc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 0 103.56 0.48 ;
    END
  END sc_data[6]
  PIN sc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 0 106.152 0.48 ;
    END
  END sc_data[7]
  PIN sc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.72 0 108.744 0.48 ;
    END
  END sc_data[8]
  PIN sc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.312 0 111.336 0.48 ;
    END
  END sc_data[9]
  PIN sc_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.656 0 256.68 0.48 ;
    END
  END sc_last
  PIN sc_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.248 0 259.272 0.48 ;
    END
  END sc_ready
  PIN sc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.064 0 254.088 0.48 ;
    END
  END sc_valid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.184 249 179.208 249.48 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.48 16.344 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.88 0.48 14.904 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.16 0.48 14.184 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.44 0.48 13.464 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.48 12.744 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.952 0.48 11.976 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.232 0.48 11.256 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.512 0.48 10.536 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.792 0.48 9.816 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.6 0.48 15.624 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.072 0.48 9.096 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.352 0.48 8.376 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.632 0.48 7.656 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.864 0.48 6.888 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.48 6.168 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.48 5.448 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.48 4.728 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.48 4.008 ;
    END
  END scan_out[7]
  PIN smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.2 249 175.224 249.48 ;
    END
  END smp_n
  PIN smp_w
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.184 249 173.208 249.48 ;
    END
  END smp_w
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.656 0 4.68 0.48 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 0 25.56 0.48 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 0 27.672 0.48 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 0 29.736 0.48 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.48 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 0 33.912 0.48 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 0 36.024 0.48 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 0 38.088 0.48 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.176 0 40.2 0.48 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 0 42.264 0.48 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.352 0 44.376 0.48 ;
    END
  END tx_data[19]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 0 6.744 0.48 ;
    END
  END tx_data[1]
  PIN tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.48 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.528 0 48.552 0.48 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.64 0 50.664 0.48 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.48 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 0 54.84 0.48 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.48 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.992 0 59.016 0.48 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 0 61.08 0.48 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.48 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.48 ;
    END
  END tx_data[29]
  PIN tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.832 0 8.856 0.48 ;
    END
  END tx_data[2]
  PIN tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 0 67.368 0.48 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.48 ;
    END
  END tx_data[31]
  PIN tx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.88 0 278.904 0.48 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  281.088 0 281.112 0.48 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  283.296 0 283.32 0.48 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  285.552 0 285.576 0.48 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  287.76 0 287.784 0.48 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  289.968 0 289.992 0.48 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  292.176 0 292.2 0.48 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  294.432 0 294.456 0.48 ;
    END
  END tx_data[39]
  PIN tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.944 0 10.968 0.48 ;
    END
  END tx_data[3]
  PIN tx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.64 0 296.664 0.48 ;
    END
  END tx_data[40]
  PIN tx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  298.848 0 298.872 0.48 ;
    END
  END tx_data[41]
  PIN tx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.104 0 301.128 0.48 ;
    END
  END tx_data[42]
  PIN tx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.312 0 303.336 0.48 ;
    END
  END tx_data[43]
  PIN tx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.52 0 305.544 0.48 ;
    END
  END tx_data[44]
  PIN tx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.728 0 307.752 0.48 ;
    END
  END tx_data[45]
  PIN tx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.984 0 310.008 0.48 ;
    END
  END tx_data[46]
  PIN tx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  312.192 0 312.216 0.48 ;
    END
  END tx_data[47]
  PIN tx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  314.4 0 314.424 0.48 ;
    END
  END tx_data[48]
  PIN tx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  316.608 0 316.632 0.48 ;
    END
  END tx_data[49]
  PIN tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.008 0 13.032 0.48 ;
    END
  END tx_data[4]
  PIN tx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  318.864 0 318.888 0.48 ;
    END
  END tx_data[50]
  PIN tx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.072 0 321.096 0.48 ;
    END
  END tx_data[51]
  PIN tx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.28 0 323.304 0.48 ;
    END
  END tx_data[52]
  PIN tx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.488 0 325.512 0.48 ;
    END
  END tx_data[53]
  PIN tx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.744 0 327.768 0.48 ;
    END
  END tx_data[54]
  PIN tx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  329.952 0 329.976 0.48 ;
    END
  END tx_data[55]
  PIN tx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  332.16 0 332.184 0.48 ;
    END
  END tx_data[56]
  PIN tx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  334.416 0 334.44 0.48 ;
    END
  END tx_data[57]
  PIN tx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  336.624 0 336.648 0.48 ;
    END
  END tx_data[58]
  PIN tx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  338.832 0 338.856 0.48 ;
    END
  END tx_data[59]
  PIN tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.48 ;
    END
  END tx_data[5]
  PIN tx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  341.04 0 341.064 0.48 ;
    END
  END tx_data[60]
  PIN tx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  343.296 0 343.32 0.48 ;
    END
  END tx_data[61]
  PIN tx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  345.504 0 345.528 0.48 ;
    END
  END tx_data[62]
  PIN tx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  347.712 0 347.736 0.48 ;
    END
  END tx_data[63]
  PIN tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.48 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.296 0 19.32 0.48 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 0 21.384 0.48 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 0 23.496 0.48 ;
    END
  END tx_data[9]
  PIN tx_sync
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 0 73.608 0.48 ;
    END
  END tx_sync
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 0 71.544 0.48 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  348.948 249.448 349.492 249.48 ;
        RECT  348.948 0 349.492 0.032 ;
        RECT  348.948 0 349.492 249.48 ;
        RECT  338.148 249.448 338.692 249.48 ;
        RECT  338.148 0 338.692 0.032 ;
        RECT  338.148 0 338.692 249.48 ;
        RECT  327.348 249.448 327.892 249.48 ;
        RECT  327.348 0 327.892 0.032 ;
        RECT  327.348 0 327.892 249.48 ;
        RECT  316.548 249.448 317.092 249.48 ;
        RECT  316.548 0 317.092 0.032 ;
        RECT  316.548 0 317.092 249.48 ;
        RECT  305.748 249.448 306.292 249.48 ;
        RECT  305.748 0 306.292 0.032 ;
        RECT  305.748 0 306.292 249.48 ;
        RECT  294.948 249.448 295.492 249.48 ;
        RECT  294.948 0 295.492 0.032 ;
        RECT  294.948 0 295.492 249.48 ;
        RECT  284.148 249.448 284.692 249.48 ;
        RECT  284.148 0 284.692 0.032 ;
        RECT  284.148 0 284.692 249.48 ;
        RECT  273.348 249.448 273.892 249.48 ;
        RECT  273.348 0 273.892 0.032 ;
        RECT  273.348 0 273.892 249.48 ;
        RECT  262.548 249.448 263.092 249.48 ;
        RECT  262.548 0 263.092 0.032 ;
        RECT  262.548 0 263.092 249.48 ;
        RECT  251.748 249.448 252.292 249.48 ;
        RECT  251.748 0 252.292 0.032 ;
        RECT  251.748 0 252.292 249.48 ;
        RECT  240.948 249.448 241.492 249.48 ;
        RECT  240.948 0 241.492 0.032 ;
        RECT  240.948 0 241.492 249.48 ;
        RECT  230.148 249.448 230.692 249.48 ;
        RECT  230.148 0 230.692 0.032 ;
        RECT  230.148 0 230.692 249.48 ;
        RECT  219.348 249.448 219.892 249.48 ;
        RECT  219.348 0 219.892 0.032 ;
        RECT  219.348 0 219.892 249.48 ;
        RECT  208.548 249.448 209.092 249.48 ;
        RECT  208.548 0 209.092 0.032 ;
        RECT  208.548 0 209.092 249.48 ;
        RECT  197.748 249.448 198.292 249.48 ;
        RECT  197.748 0 198.292 0.032 ;
        RECT  197.748 0 198.292 249.48 ;
        RECT  186.948 249.448 187.492 249.48 ;
        RECT  186.948 0 187.492 0.032 ;
        RECT  186.948 0 187.492 249.48 ;
        RECT  176.148 249.448 176.692 249.48 ;
        RECT  176.148 0 176.692 0.032 ;
        RECT  176.148 0 176.692 249.48 ;
        RECT  165.348 249.448 165.892 249.48 ;
        RECT  165.348 0 165.892 0.032 ;
        RECT  165.348 0 165.892 249.48 ;
        RECT  154.548 249.448 155.092 249.48 ;
        RECT  154.548 0 155.092 0.032 ;
        RECT  154.548 0 155.092 249.48 ;
        RECT  143.748 249.448 144.292 249.48 ;
        RECT  143.748 0 144.292 0.032 ;
        RECT  143.748 0 144.292 249.48 ;
        RECT  132.948 249.448 133.492 249.48 ;
        RECT  132.948 0 133.492 0.032 ;
        RECT  132.948 0 133.492 249.48 ;
        RECT  122.148 249.448 122.692 249.48 ;
        RECT  122.148 0 122.692 0.032 ;
        RECT  122.148 0 122.692 249.48 ;
        RECT  111.348 249.448 111.892 249.48 ;
        RECT  111.348 0 111.892 0.032 ;
        RECT  111.348 0 111.892 249.48 ;
        RECT  100.548 249.448 101.092 249.48 ;
        RECT  100.548 0 101.092 0.032 ;
        RECT  100.548 0 101.092 249.48 ;
        RECT  89.748 249.448 90.292 249.48 ;
        RECT  89.748 0 90.292 0.032 ;
        RECT  89.748 0 90.292 249.48 ;
        RECT  78.948 249.448 79.492 249.48 ;
        RECT  78.948 0 79.492 0.032 ;
        RECT  78.948 0 79.492 249.48 ;
        RECT  68.148 249.448 68.692 249.48 ;
        RECT  68.148 0 68.692 0.032 ;
        RECT  68.148 0 68.692 249.48 ;
        RECT  57.348 249.448 57.892 249.48 ;
        RECT  57.348 0 57.892 0.032 ;
        RECT  57.348 0 57.892 249.48 ;
        RECT  46.548 249.448 47.092 249.48 ;
        RECT  46.548 0 47.092 0.032 ;
        RECT  46.548 0 47.092 249.48 ;
        RECT  35.748 249.448 36.292 249.48 ;
        RECT  35.748 0 36.292 0.032 ;
        RECT  35.748 0 36.292 249.48 ;
        RECT  24.948 249.448 25.492 249.48 ;
        RECT  24.948 0 25.492 0.032 ;
        RECT  24.948 0 25.492 249.48 ;
        RECT  14.148 249.448 14.692 249.48 ;
        RECT  14.148 0 14.692 0.032 ;
        RECT  14.148 0 14.692 249.48 ;
        RECT  3.348 249.448 3.892 249.48 ;
        RECT  3.348 0 3.892 0.032 ;
        RECT  3.348 0 3.892 249.48 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  343.548 249.448 344.092 249.48 ;
        RECT  343.548 0 344.092 0.032 ;
        RECT  343.548 0 344.092 249.48 ;
        RECT  332.748 249.448 333.292 249.48 ;
        RECT  332.748 0 333.292 0.032 ;
        RECT  332.748 0 333.292 249.48 ;
        RECT  321.948 249.448 322.492 249.48 ;
        RECT  321.948 0 322.492 0.032 ;
        RECT  321.948 0 322.492 249.48 ;
        RECT  311.148 249.448 311.692 249.48 ;
        RECT  311.148 0 311.692 0.032 ;
        RECT  311.148 0 311.692 249.48 ;
        RECT  300.348 249.448 300.892 249.48 ;
        RECT  300.348 0 300.892 0.032 ;
        RECT  300.348 0 300.892 249.48 ;
        RECT  289.548 249.448 290.092 249.48 ;
        RECT  289.548 0 290.092 0.032 ;
        RECT  289.548 0 290.092 249.48 ;
        RECT  278.748 249.448 279.292 249.48 ;
        RECT  278.748 0 279.292 0.032 ;
        RECT  278.748 0 279.292 249.48 ;
        RECT  267.948 249.448 268.492 249.48 ;
        RECT  267.948 0 268.492 0.032 ;
        RECT  267.948 0 268.492 249.48 ;
        RECT  257.148 249.448 257.692 249.48 ;
        RECT  257.148 0 257.692 0.032 ;
        RECT  257.148 0 257.692 249.48 ;
        RECT  246.348 249.448 246.892 249.48 ;
        RECT  246.348 0 246.892 0.032 ;
        RECT  246.348 0 246.892 249.48 ;
        RECT  235.548 249.448 236.092 249.48 ;
        RECT  235.548 0 236.092 0.032 ;
        RECT  235.548 0 236.092 249.48 ;
        RECT  224.748 249.448 225.292 249.48 ;
        RECT  224.748 0 225.292 0.032 ;
        RECT  224.748 0 225.292 249.48 ;
        RECT  213.948 249.448 214.492 249.48 ;
        RECT  213.948 0 214.492 0.032 ;
        RECT  213.948 0 214.492 249.48 ;
        RECT  203.148 249.448 203.692 249.48 ;
        RECT  203.148 0 203.692 0.032 ;
        RECT  203.148 0 203.692 249.48 ;
        RECT  192.348 249.448 192.892 249.48 ;
        RECT  192.348 0 192.892 0.032 ;
        RECT  192.348 0 192.892 249.48 ;
        RECT  181.548 249.448 182.092 249.48 ;
        RECT  181.548 0 182.092 0.032 ;
        RECT  181.548 0 182.092 249.48 ;
        RECT  170.748 249.448 171.292 249.48 ;
        RECT  170.748 0 171.292 0.032 ;
        RECT  170.748 0 171.292 249.48 ;
        RECT  159.948 249.448 160.492 249.48 ;
        RECT  159.948 0 160.492 0.032 ;
        RECT  159.948 0 160.492 249.48 ;
        RECT  149.148 249.448 149.692 249.48 ;
        RECT  149.148 0 149.692 0.032 ;
        RECT  149.148 0 149.692 249.48 ;
        RECT  138.348 249.448 138.892 249.48 ;
        RECT  138.348 0 138.892 0.032 ;
        RECT  138.348 0 138.892 249.48 ;
        RECT  127.548 249.448 128.092 249.48 ;
        RECT  127.548 0 128.092 0.032 ;
        RECT  127.548 0 128.092 249.48 ;
        RECT  116.748 249.448 117.292 249.48 ;
        RECT  116.748 0 117.292 0.032 ;
        RECT  116.748 0 117.292 249.48 ;
        RECT  105.948 249.448 106.492 249.48 ;
        RECT  105.948 0 106.492 0.032 ;
        RECT  105.948 0 106.492 249.48 ;
        RECT  95.148 249.448 95.692 249.48 ;
        RECT  95.148 0 95.692 0.032 ;
        RECT  95.148 0 95.692 249.48 ;
        RECT  84.348 249.448 84.892 249.48 ;
        RECT  84.348 0 84.892 0.032 ;
        RECT  84.348 0 84.892 249.48 ;
        RECT  73.548 249.448 74.092 249.48 ;
        RECT  73.548 0 74.092 0.032 ;
        RECT  73.548 0 74.092 249.48 ;
        RECT  62.748 249.448 63.292 249.48 ;
        RECT  62.748 0 63.292 0.032 ;
        RECT  62.748 0 63.292 249.48 ;
        RECT  51.948 249.448 52.492 249.48 ;
        RECT  51.948 0 52.492 0.032 ;
        RECT  51.948 0 52.492 249.48 ;
        RECT  41.148 249.448 41.692 249.48 ;
        RECT  41.148 0 41.692 0.032 ;
        RECT  41.148 0 41.692 249.48 ;
        RECT  30.348 249.448 30.892 249.48 ;
        RECT  30.348 0 30.892 0.032 ;
        RECT  30.348 0 30.892 249.48 ;
        RECT  19.548 249.448 20.092 249.48 ;
        RECT  19.548 0 20.092 0.032 ;
        RECT  19.548 0 20.092 249.48 ;
        RECT  8.748 249.448 9.292 249.48 ;
        RECT  8.748 0 9.292 0.032 ;
        RECT  8.748 0 9.292 249.48 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M2 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M3 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M4 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M5 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M6 ;
      RECT 0.000 0.000 352.458 249.480 ;
    LAYER M7 ;
      RECT 0.000 0.000 352.458 249.480 ;
  END
END duc
END LIBRARY
