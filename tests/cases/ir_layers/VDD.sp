* Netlist for VDD on default

* Resistive network
R0 Node_M9_0_0 Node_M9_0_10000 R=1.000000e+00
R1 Node_M8_0_10000 Node_M9_0_10000 R=5.000000e-01
R2 Node_M8_0_10000 Node_M8_10000_10000 R=2.400000e+00
R3 Node_M8_0_10000 Node_M8_0_20000 R=4.000000e+00
R4 Node_M8_0_20000 Node_M8_10000_10000 R=8.000000e+00
R5 Node_M7_10000_10000 Node_M8_10000_10000 R=2.500000e-01
R6 Node_M6_10000_10000 Node_M7_10000_10000 R=7.500000e-01
R7 Node_M6_10000_10000 Node_M6_20000_10000 R=4.000000e+00
R8 ITermNode_M1_10000_10000 Node_M8_10000_10000 R=1.000000e-03
R9 ITermNode_M1_20000_10000 Node_M6_20000_10000 R=1.000000e-03

* Sinks
