# Ties that the metal change leaves with no load, written by eco/metal_map.py (make metal_ties)
spare_g31_tie_0
spare_g31_tie_2
spare_g31_tie_3
spare_g31_tie_4
spare_g42_tie_2
