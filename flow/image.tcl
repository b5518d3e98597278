source flow/$::env(LEVEL)/setup.tcl
read_db build/$level/$::env(STAGE).odb
save_layout_image build/$level/$::env(STAGE).png
