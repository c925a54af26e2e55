# The router given every M7 track, reserved ones too
# stage: floorplan
# expect: FAIL m7_tracks

make_tracks M7 -x_offset 0.144 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
