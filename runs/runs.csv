run,commit,stage,rows,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis_4rows,fb522ea,synthesis,4,162012,,,,,,36735,first_synthesis.rst
first_synthesis_2rows,3ff1e50,synthesis,2,99097,,,,,,23580,first_synthesis.rst
first_placement,9d63196,placement,2,112571,-27.9,-495.4,,,,46795,first_placement.rst
