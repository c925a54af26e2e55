# file: rtl/xcq_egress.sv
# The output queue's count loses its reset, so out_valid stays unknown after the reset.
/^ *count <= 3'd0;$/d
