name,figure,value
jerez_ogf,cell_area_um2,11455.3
jerez_ogf,core_area_um2,30576.5
jerez_ogf,die_area_um2,32147.9
