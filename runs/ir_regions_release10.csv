region,rail,drop_mv,run
bank 0 column,VDD,2.82,oldmeldrum_ack
bank 1 column,VDD,4.56,oldmeldrum_ack
bank 2 column,VDD,3.94,oldmeldrum_ack
bank 3 column,VDD,2.83,oldmeldrum_ack
bank 4 column,VDD,2.99,oldmeldrum_ack
bank 5 column,VDD,4.20,oldmeldrum_ack
bank 6 column,VDD,3.62,oldmeldrum_ack
bank 7 column,VDD,3.32,oldmeldrum_ack
spine,VDD,5.51,oldmeldrum_ack
west strip,VDD,2.72,oldmeldrum_ack
east strip,VDD,1.96,oldmeldrum_ack
centre channel,VDD,4.64,oldmeldrum_ack
bank 0 column,VSS,3.60,oldmeldrum_ack
bank 1 column,VSS,3.26,oldmeldrum_ack
bank 2 column,VSS,5.38,oldmeldrum_ack
bank 3 column,VSS,3.60,oldmeldrum_ack
bank 4 column,VSS,3.38,oldmeldrum_ack
bank 5 column,VSS,3.25,oldmeldrum_ack
bank 6 column,VSS,3.57,oldmeldrum_ack
bank 7 column,VSS,3.62,oldmeldrum_ack
spine,VSS,5.07,oldmeldrum_ack
west strip,VSS,5.09,oldmeldrum_ack
east strip,VSS,4.10,oldmeldrum_ack
centre channel,VSS,4.41,oldmeldrum_ack
