59e9abfd3fd4e22647d2a0c1295c4bfcbf584cddc8ad58ceabb0809dd84a4af9  build/xcq_engine/results/12_final.def
