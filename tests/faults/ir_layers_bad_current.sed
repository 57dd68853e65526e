# One current written as text, which the split must refuse
s/^M8,0.0000,10.0000,M8,10.0000,10.0000,2.500e-03$/M8,0.0000,10.0000,M8,10.0000,10.0000,2.5 mA/
