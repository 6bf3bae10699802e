# Abstract of duc, written by make handoff (scripts/handoff_layout.tcl) from
# the final database. The commit and database are in duc2/views/manifest.txt.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO duc
  FOREIGN duc 0 0 ;
  CLASS BLOCK ;
  SIZE 372.384 BY 257.85 ;
  PIN core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.328 257.37 197.352 257.85 ;
    END
  END core_n
  PIN core_w
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.36 257.37 195.384 257.85 ;
    END
  END core_w
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.48 86.376 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.288 0.48 78.312 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.48 77.496 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.536 0.48 85.56 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.48 84.744 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.48 83.928 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.136 0.48 83.16 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.32 0.48 82.344 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.48 81.528 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.48 80.712 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.48 79.896 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.48 79.128 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.328 257.37 203.352 257.85 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.48 44.376 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.48 36.312 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.472 0.48 35.496 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.704 0.48 34.728 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.888 0.48 33.912 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.072 0.48 33.096 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.256 0.48 32.28 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.44 0.48 31.464 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.672 0.48 30.696 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.856 0.48 29.88 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.04 0.48 29.064 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.48 43.608 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.224 0.48 28.248 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.408 0.48 27.432 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.592 0.48 26.616 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.824 0.48 25.848 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.48 25.032 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.192 0.48 24.216 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.376 0.48 23.4 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.56 0.48 22.584 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.792 0.48 21.816 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.976 0.48 21 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.48 42.792 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.16 0.48 20.184 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.344 0.48 19.368 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.952 0.48 41.976 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.136 0.48 41.16 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.48 40.344 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.552 0.48 39.576 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.736 0.48 38.76 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.92 0.48 37.944 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.104 0.48 37.128 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.984 0.48 46.008 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.168 0.48 45.192 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.328 257.37 209.352 257.85 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.528 0.48 18.552 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.168 0.48 87.192 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.256 0.48 74.28 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.44 0.48 73.464 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.48 72.648 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.48 76.68 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.84 0.48 75.864 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.808 0.48 71.832 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.48 63.768 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.48 62.952 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.48 62.136 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.48 61.368 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.528 0.48 60.552 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.48 59.736 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.48 58.92 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.48 58.104 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.264 0.48 57.288 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.496 0.48 56.52 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.48 71.016 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.48 55.704 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.48 54.888 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.48 54.072 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.232 0.48 53.256 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.464 0.48 52.488 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.48 51.672 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.832 0.48 50.856 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.016 0.48 50.04 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.2 0.48 49.224 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.48 48.408 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.224 0.48 70.248 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.616 0.48 47.64 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.8 0.48 46.824 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.48 69.432 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.592 0.48 68.616 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.776 0.48 67.8 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.96 0.48 66.984 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.144 0.48 66.168 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.376 0.48 65.4 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.56 0.48 64.584 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.024 0.48 75.048 ;
    END
  END hwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.36 257.37 207.384 257.85 ;
    END
  END rst_n
  PIN sc_carrier[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  281.328 0 281.352 0.48 ;
    END
  END sc_carrier[0]
  PIN sc_carrier[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  284.256 0 284.28 0.48 ;
    END
  END sc_carrier[1]
  PIN sc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.08 0 88.104 0.48 ;
    END
  END sc_data[0]
  PIN sc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 0 116.952 0.48 ;
    END
  END sc_data[10]
  PIN sc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 0 119.832 0.48 ;
    END
  END sc_data[11]
  PIN sc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 0 122.76 0.48 ;
    END
  END sc_data[12]
  PIN sc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 0 125.64 0.48 ;
    END
  END sc_data[13]
  PIN sc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 0 128.52 0.48 ;
    END
  END sc_data[14]
  PIN sc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.48 ;
    END
  END sc_data[15]
  PIN sc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.256 0 134.28 0.48 ;
    END
  END sc_data[16]
  PIN sc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.136 0 137.16 0.48 ;
    END
  END sc_data[17]
  PIN sc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.016 0 140.04 0.48 ;
    END
  END sc_data[18]
  PIN sc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.896 0 142.92 0.48 ;
    END
  END sc_data[19]
  PIN sc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 0 91.032 0.48 ;
    END
  END sc_data[1]
  PIN sc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.776 0 145.8 0.48 ;
    END
  END sc_data[20]
  PIN sc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.656 0 148.68 0.48 ;
    END
  END sc_data[21]
  PIN sc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.536 0 151.56 0.48 ;
    END
  END sc_data[22]
  PIN sc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.416 0 154.44 0.48 ;
    END
  END sc_data[23]
  PIN sc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 0 157.368 0.48 ;
    END
  END sc_data[24]
  PIN sc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.224 0 160.248 0.48 ;
    END
  END sc_data[25]
  PIN sc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.104 0 163.128 0.48 ;
    END
  END sc_data[26]
  PIN sc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.984 0 166.008 0.48 ;
    END
  END sc_data[27]
  PIN sc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 0 168.888 0.48 ;
    END
  END sc_data[28]
  PIN sc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 0 171.768 0.48 ;
    END
  END sc_data[29]
  PIN sc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 0 93.912 0.48 ;
    END
  END sc_data[2]
  PIN sc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.624 0 174.648 0.48 ;
    END
  END sc_data[30]
  PIN sc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.504 0 177.528 0.48 ;
    END
  END sc_data[31]
  PIN sc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.384 0 180.408 0.48 ;
    END
  END sc_data[32]
  PIN sc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.264 0 183.288 0.48 ;
    END
  END sc_data[33]
  PIN sc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.144 0 186.168 0.48 ;
    END
  END sc_data[34]
  PIN sc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.072 0 189.096 0.48 ;
    END
  END sc_data[35]
  PIN sc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.952 0 191.976 0.48 ;
    END
  END sc_data[36]
  PIN sc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.832 0 194.856 0.48 ;
    END
  END sc_data[37]
  PIN sc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.712 0 197.736 0.48 ;
    END
  END sc_data[38]
  PIN sc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.592 0 200.616 0.48 ;
    END
  END sc_data[39]
  PIN sc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 0 96.792 0.48 ;
    END
  END sc_data[3]
  PIN sc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.472 0 203.496 0.48 ;
    END
  END sc_data[40]
  PIN sc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.352 0 206.376 0.48 ;
    END
  END sc_data[41]
  PIN sc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.232 0 209.256 0.48 ;
    END
  END sc_data[42]
  PIN sc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.112 0 212.136 0.48 ;
    END
  END sc_data[43]
  PIN sc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.992 0 215.016 0.48 ;
    END
  END sc_data[44]
  PIN sc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.872 0 217.896 0.48 ;
    END
  END sc_data[45]
  PIN sc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.8 0 220.824 0.48 ;
    END
  END sc_data[46]
  PIN sc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.68 0 223.704 0.48 ;
    END
  END sc_data[47]
  PIN sc_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.56 0 226.584 0.48 ;
    END
  END sc_data[48]
  PIN sc_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.44 0 229.464 0.48 ;
    END
  END sc_data[49]
  PIN sc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 0 99.672 0.48 ;
    END
  END sc_data[4]
  PIN sc_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.32 0 232.344 0.48 ;
    END
  END sc_data[50]
  PIN sc_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.2 0 235.224 0.48 ;
    END
  END sc_data[51]
  PIN sc_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.08 0 238.104 0.48 ;
    END
  END sc_data[52]
  PIN sc_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.96 0 240.984 0.48 ;
    END
  END sc_data[53]
  PIN sc_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.84 0 243.864 0.48 ;
    END
  END sc_data[54]
  PIN sc_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.72 0 246.744 0.48 ;
    END
  END sc_data[55]
  PIN sc_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.6 0 249.624 0.48 ;
    END
  END sc_data[56]
  PIN sc_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.528 0 252.552 0.48 ;
    END
  END sc_data[57]
  PIN sc_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.408 0 255.432 0.48 ;
    END
  END sc_data[58]
  PIN sc_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.288 0 258.312 0.48 ;
    END
  END sc_data[59]
  PIN sc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 0 102.552 0.48 ;
    END
  END sc_data[5]
  PIN sc_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.168 0 261.192 0.48 ;
    END
  END sc_data[60]
  PIN sc_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.048 0 264.072 0.48 ;
    END
  END sc_data[61]
  PIN sc_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.928 0 266.952 0.48 ;
    END
  END sc_data[62]
  PIN sc_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.808 0 269.832 0.48 ;
    END
  END sc_data[63]
  PIN sc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 0 105.432 0.48 ;
    END
  END sc_data[6]
  PIN sc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.288 0 108.312 0.48 ;
    END
  END sc_data[7]
  PIN sc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.168 0 111.192 0.48 ;
    END
  END sc_data[8]
  PIN sc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.048 0 114.072 0.48 ;
    END
  END sc_data[9]
  PIN sc_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.568 0 275.592 0.48 ;
    END
  END sc_last
  PIN sc_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.448 0 278.472 0.48 ;
    END
  END sc_ready
  PIN sc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.688 0 272.712 0.48 ;
    END
  END sc_valid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.344 257.37 205.368 257.85 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.712 0.48 17.736 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.128 0.48 16.152 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.312 0.48 15.336 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.496 0.48 14.52 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.68 0.48 13.704 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.912 0.48 12.936 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.096 0.48 12.12 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.28 0.48 11.304 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.464 0.48 10.488 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.944 0.48 16.968 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.648 0.48 9.672 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.832 0.48 8.856 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.064 0.48 8.088 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.248 0.48 7.272 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.432 0.48 6.456 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.616 0.48 5.64 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.8 0.48 4.824 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.48 4.056 ;
    END
  END scan_out[7]
  PIN smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.36 257.37 201.384 257.85 ;
    END
  END smp_n
  PIN smp_w
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.344 257.37 199.368 257.85 ;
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
        RECT  298.8 0 298.824 0.48 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.008 0 301.032 0.48 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.264 0 303.288 0.48 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.472 0 305.496 0.48 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.68 0 307.704 0.48 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.888 0 309.912 0.48 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  312.144 0 312.168 0.48 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  314.352 0 314.376 0.48 ;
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
        RECT  316.56 0 316.584 0.48 ;
    END
  END tx_data[40]
  PIN tx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  318.768 0 318.792 0.48 ;
    END
  END tx_data[41]
  PIN tx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.024 0 321.048 0.48 ;
    END
  END tx_data[42]
  PIN tx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.232 0 323.256 0.48 ;
    END
  END tx_data[43]
  PIN tx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.44 0 325.464 0.48 ;
    END
  END tx_data[44]
  PIN tx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.648 0 327.672 0.48 ;
    END
  END tx_data[45]
  PIN tx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  329.904 0 329.928 0.48 ;
    END
  END tx_data[46]
  PIN tx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  332.112 0 332.136 0.48 ;
    END
  END tx_data[47]
  PIN tx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  334.32 0 334.344 0.48 ;
    END
  END tx_data[48]
  PIN tx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  336.576 0 336.6 0.48 ;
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
        RECT  338.784 0 338.808 0.48 ;
    END
  END tx_data[50]
  PIN tx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  340.992 0 341.016 0.48 ;
    END
  END tx_data[51]
  PIN tx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  343.2 0 343.224 0.48 ;
    END
  END tx_data[52]
  PIN tx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  345.456 0 345.48 0.48 ;
    END
  END tx_data[53]
  PIN tx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  347.664 0 347.688 0.48 ;
    END
  END tx_data[54]
  PIN tx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  349.872 0 349.896 0.48 ;
    END
  END tx_data[55]
  PIN tx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  352.08 0 352.104 0.48 ;
    END
  END tx_data[56]
  PIN tx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  354.336 0 354.36 0.48 ;
    END
  END tx_data[57]
  PIN tx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  356.544 0 356.568 0.48 ;
    END
  END tx_data[58]
  PIN tx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  358.752 0 358.776 0.48 ;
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
        RECT  360.96 0 360.984 0.48 ;
    END
  END tx_data[60]
  PIN tx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  363.216 0 363.24 0.48 ;
    END
  END tx_data[61]
  PIN tx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  365.424 0 365.448 0.48 ;
    END
  END tx_data[62]
  PIN tx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  367.632 0 367.656 0.48 ;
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
        RECT  359.748 257.818 360.292 257.85 ;
        RECT  359.748 0 360.292 0.032 ;
        RECT  359.748 0 360.292 257.85 ;
        RECT  348.948 257.818 349.492 257.85 ;
        RECT  348.948 0 349.492 0.032 ;
        RECT  348.948 0 349.492 257.85 ;
        RECT  338.148 257.818 338.692 257.85 ;
        RECT  338.148 0 338.692 0.032 ;
        RECT  338.148 0 338.692 257.85 ;
        RECT  327.348 257.818 327.892 257.85 ;
        RECT  327.348 0 327.892 0.032 ;
        RECT  327.348 0 327.892 257.85 ;
        RECT  316.548 257.818 317.092 257.85 ;
        RECT  316.548 0 317.092 0.032 ;
        RECT  316.548 0 317.092 257.85 ;
        RECT  305.748 257.818 306.292 257.85 ;
        RECT  305.748 0 306.292 0.032 ;
        RECT  305.748 0 306.292 257.85 ;
        RECT  294.948 257.818 295.492 257.85 ;
        RECT  294.948 0 295.492 0.032 ;
        RECT  294.948 0 295.492 257.85 ;
        RECT  284.148 257.818 284.692 257.85 ;
        RECT  284.148 0 284.692 0.032 ;
        RECT  284.148 0 284.692 257.85 ;
        RECT  273.348 257.818 273.892 257.85 ;
        RECT  273.348 0 273.892 0.032 ;
        RECT  273.348 0 273.892 257.85 ;
        RECT  262.548 257.818 263.092 257.85 ;
        RECT  262.548 0 263.092 0.032 ;
        RECT  262.548 0 263.092 257.85 ;
        RECT  251.748 257.818 252.292 257.85 ;
        RECT  251.748 0 252.292 0.032 ;
        RECT  251.748 0 252.292 257.85 ;
        RECT  240.948 257.818 241.492 257.85 ;
        RECT  240.948 0 241.492 0.032 ;
        RECT  240.948 0 241.492 257.85 ;
        RECT  230.148 257.818 230.692 257.85 ;
        RECT  230.148 0 230.692 0.032 ;
        RECT  230.148 0 230.692 257.85 ;
        RECT  219.348 257.818 219.892 257.85 ;
        RECT  219.348 0 219.892 0.032 ;
        RECT  219.348 0 219.892 257.85 ;
        RECT  208.548 257.818 209.092 257.85 ;
        RECT  208.548 0 209.092 0.032 ;
        RECT  208.548 0 209.092 257.85 ;
        RECT  197.748 257.818 198.292 257.85 ;
        RECT  197.748 0 198.292 0.032 ;
        RECT  197.748 0 198.292 257.85 ;
        RECT  186.948 257.818 187.492 257.85 ;
        RECT  186.948 0 187.492 0.032 ;
        RECT  186.948 0 187.492 257.85 ;
        RECT  176.148 257.818 176.692 257.85 ;
        RECT  176.148 0 176.692 0.032 ;
        RECT  176.148 0 176.692 257.85 ;
        RECT  165.348 257.818 165.892 257.85 ;
        RECT  165.348 0 165.892 0.032 ;
        RECT  165.348 0 165.892 257.85 ;
        RECT  154.548 257.818 155.092 257.85 ;
        RECT  154.548 0 155.092 0.032 ;
        RECT  154.548 0 155.092 257.85 ;
        RECT  143.748 257.818 144.292 257.85 ;
        RECT  143.748 0 144.292 0.032 ;
        RECT  143.748 0 144.292 257.85 ;
        RECT  132.948 257.818 133.492 257.85 ;
        RECT  132.948 0 133.492 0.032 ;
        RECT  132.948 0 133.492 257.85 ;
        RECT  122.148 257.818 122.692 257.85 ;
        RECT  122.148 0 122.692 0.032 ;
        RECT  122.148 0 122.692 257.85 ;
        RECT  111.348 257.818 111.892 257.85 ;
        RECT  111.348 0 111.892 0.032 ;
        RECT  111.348 0 111.892 257.85 ;
        RECT  100.548 257.818 101.092 257.85 ;
        RECT  100.548 0 101.092 0.032 ;
        RECT  100.548 0 101.092 257.85 ;
        RECT  89.748 257.818 90.292 257.85 ;
        RECT  89.748 0 90.292 0.032 ;
        RECT  89.748 0 90.292 257.85 ;
        RECT  78.948 257.818 79.492 257.85 ;
        RECT  78.948 0 79.492 0.032 ;
        RECT  78.948 0 79.492 257.85 ;
        RECT  68.148 257.818 68.692 257.85 ;
        RECT  68.148 0 68.692 0.032 ;
        RECT  68.148 0 68.692 257.85 ;
        RECT  57.348 257.818 57.892 257.85 ;
        RECT  57.348 0 57.892 0.032 ;
        RECT  57.348 0 57.892 257.85 ;
        RECT  46.548 257.818 47.092 257.85 ;
        RECT  46.548 0 47.092 0.032 ;
        RECT  46.548 0 47.092 257.85 ;
        RECT  35.748 257.818 36.292 257.85 ;
        RECT  35.748 0 36.292 0.032 ;
        RECT  35.748 0 36.292 257.85 ;
        RECT  24.948 257.818 25.492 257.85 ;
        RECT  24.948 0 25.492 0.032 ;
        RECT  24.948 0 25.492 257.85 ;
        RECT  14.148 257.818 14.692 257.85 ;
        RECT  14.148 0 14.692 0.032 ;
        RECT  14.148 0 14.692 257.85 ;
        RECT  3.348 257.818 3.892 257.85 ;
        RECT  3.348 0 3.892 0.032 ;
        RECT  3.348 0 3.892 257.85 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  365.148 257.818 365.692 257.85 ;
        RECT  365.148 0 365.692 0.032 ;
        RECT  365.148 0 365.692 257.85 ;
        RECT  354.348 257.818 354.892 257.85 ;
        RECT  354.348 0 354.892 0.032 ;
        RECT  354.348 0 354.892 257.85 ;
        RECT  343.548 257.818 344.092 257.85 ;
        RECT  343.548 0 344.092 0.032 ;
        RECT  343.548 0 344.092 257.85 ;
        RECT  332.748 257.818 333.292 257.85 ;
        RECT  332.748 0 333.292 0.032 ;
        RECT  332.748 0 333.292 257.85 ;
        RECT  321.948 257.818 322.492 257.85 ;
        RECT  321.948 0 322.492 0.032 ;
        RECT  321.948 0 322.492 257.85 ;
        RECT  311.148 257.818 311.692 257.85 ;
        RECT  311.148 0 311.692 0.032 ;
        RECT  311.148 0 311.692 257.85 ;
        RECT  300.348 257.818 300.892 257.85 ;
        RECT  300.348 0 300.892 0.032 ;
        RECT  300.348 0 300.892 257.85 ;
        RECT  289.548 257.818 290.092 257.85 ;
        RECT  289.548 0 290.092 0.032 ;
        RECT  289.548 0 290.092 257.85 ;
        RECT  278.748 257.818 279.292 257.85 ;
        RECT  278.748 0 279.292 0.032 ;
        RECT  278.748 0 279.292 257.85 ;
        RECT  267.948 257.818 268.492 257.85 ;
        RECT  267.948 0 268.492 0.032 ;
        RECT  267.948 0 268.492 257.85 ;
        RECT  257.148 257.818 257.692 257.85 ;
        RECT  257.148 0 257.692 0.032 ;
        RECT  257.148 0 257.692 257.85 ;
        RECT  246.348 257.818 246.892 257.85 ;
        RECT  246.348 0 246.892 0.032 ;
        RECT  246.348 0 246.892 257.85 ;
        RECT  235.548 257.818 236.092 257.85 ;
        RECT  235.548 0 236.092 0.032 ;
        RECT  235.548 0 236.092 257.85 ;
        RECT  224.748 257.818 225.292 257.85 ;
        RECT  224.748 0 225.292 0.032 ;
        RECT  224.748 0 225.292 257.85 ;
        RECT  213.948 257.818 214.492 257.85 ;
        RECT  213.948 0 214.492 0.032 ;
        RECT  213.948 0 214.492 257.85 ;
        RECT  203.148 257.818 203.692 257.85 ;
        RECT  203.148 0 203.692 0.032 ;
        RECT  203.148 0 203.692 257.85 ;
        RECT  192.348 257.818 192.892 257.85 ;
        RECT  192.348 0 192.892 0.032 ;
        RECT  192.348 0 192.892 257.85 ;
        RECT  181.548 257.818 182.092 257.85 ;
        RECT  181.548 0 182.092 0.032 ;
        RECT  181.548 0 182.092 257.85 ;
        RECT  170.748 257.818 171.292 257.85 ;
        RECT  170.748 0 171.292 0.032 ;
        RECT  170.748 0 171.292 257.85 ;
        RECT  159.948 257.818 160.492 257.85 ;
        RECT  159.948 0 160.492 0.032 ;
        RECT  159.948 0 160.492 257.85 ;
        RECT  149.148 257.818 149.692 257.85 ;
        RECT  149.148 0 149.692 0.032 ;
        RECT  149.148 0 149.692 257.85 ;
        RECT  138.348 257.818 138.892 257.85 ;
        RECT  138.348 0 138.892 0.032 ;
        RECT  138.348 0 138.892 257.85 ;
        RECT  127.548 257.818 128.092 257.85 ;
        RECT  127.548 0 128.092 0.032 ;
        RECT  127.548 0 128.092 257.85 ;
        RECT  116.748 257.818 117.292 257.85 ;
        RECT  116.748 0 117.292 0.032 ;
        RECT  116.748 0 117.292 257.85 ;
        RECT  105.948 257.818 106.492 257.85 ;
        RECT  105.948 0 106.492 0.032 ;
        RECT  105.948 0 106.492 257.85 ;
        RECT  95.148 257.818 95.692 257.85 ;
        RECT  95.148 0 95.692 0.032 ;
        RECT  95.148 0 95.692 257.85 ;
        RECT  84.348 257.818 84.892 257.85 ;
        RECT  84.348 0 84.892 0.032 ;
        RECT  84.348 0 84.892 257.85 ;
        RECT  73.548 257.818 74.092 257.85 ;
        RECT  73.548 0 74.092 0.032 ;
        RECT  73.548 0 74.092 257.85 ;
        RECT  62.748 257.818 63.292 257.85 ;
        RECT  62.748 0 63.292 0.032 ;
        RECT  62.748 0 63.292 257.85 ;
        RECT  51.948 257.818 52.492 257.85 ;
        RECT  51.948 0 52.492 0.032 ;
        RECT  51.948 0 52.492 257.85 ;
        RECT  41.148 257.818 41.692 257.85 ;
        RECT  41.148 0 41.692 0.032 ;
        RECT  41.148 0 41.692 257.85 ;
        RECT  30.348 257.818 30.892 257.85 ;
        RECT  30.348 0 30.892 0.032 ;
        RECT  30.348 0 30.892 257.85 ;
        RECT  19.548 257.818 20.092 257.85 ;
        RECT  19.548 0 20.092 0.032 ;
        RECT  19.548 0 20.092 257.85 ;
        RECT  8.748 257.818 9.292 257.85 ;
        RECT  8.748 0 9.292 0.032 ;
        RECT  8.748 0 9.292 257.85 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M2 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M3 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M4 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M5 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M6 ;
      RECT 0.000 0.000 372.384 257.850 ;
    LAYER M7 ;
      RECT 0.000 0.000 372.384 257.850 ;
  END
END duc
END LIBRARY
