region,rail,drop_mv,run
bank 0 column,VDD,4.32,full5
bank 0 column,VSS,4.18,full5
bank 1 column,VDD,7.09,full5
bank 1 column,VSS,4.55,full5
bank 2 column,VDD,4.93,full5
bank 2 column,VSS,5.36,full5
bank 3 column,VDD,4.93,full5
bank 3 column,VSS,7.28,full5
bank 4 column,VDD,3.30,full5
bank 4 column,VSS,3.23,full5
bank 5 column,VDD,4.30,full5
bank 5 column,VSS,3.70,full5
bank 6 column,VDD,3.56,full5
bank 6 column,VSS,4.03,full5
bank 7 column,VDD,5.59,full5
bank 7 column,VSS,5.06,full5
spine,VDD,6.87,full5
spine,VSS,6.86,full5
west strip,VDD,4.00,full5
west strip,VSS,4.48,full5
east strip,VDD,7.24,full5
east strip,VSS,7.26,full5
centre channel,VDD,5.18,full5
centre channel,VSS,5.75,full5
