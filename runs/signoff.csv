name,figure,value
luffing_pmi,synth_cells,202768
