c98c31889ce630826eb9067fbb684eb54114ed2837325feebd49b97337cdcbbc  build/fde/6_final.odb
73aa67bac889e468cef6345c7d6fdd2f0278b69c6fad0c9ee80e4ce903986df0  build/fde/6_final.v
e8844703d868837842f1293da80097bf00dd1f074db6953ef8eae3fd9fa6f311  build/fde/1_synth.v
