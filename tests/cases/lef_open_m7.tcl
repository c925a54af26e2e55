# No M7 obstruction at all, so the wires on the free tracks are left out
# expect: FAIL m7_cover

regsub {\n\s*LAYER M7 ;(\n\s*RECT[^\n]*)*} $lef_text "" lef_text
