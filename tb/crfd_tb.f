rtl/crfd.sv
rtl/crfd_bank.sv
rtl/crfd_chain.sv
rtl/crfd_clock_gate.sv
rtl/crfd_column_store.sv
rtl/crfd_emission.sv
rtl/crfd_ingress.sv
rtl/crfd_lane.sv
rtl/crfd_lse2.sv
rtl/crfd_posterior.sv
rtl/crfd_sequencer.sv
rtl/crfd_traceback.sv
sim/ICGx2_ASAP7_75t_L.sv
sim/fakeram_256x128.sv
tb/crfd_tb.sv
