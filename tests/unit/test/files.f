rtl/dpde_pkg.sv
rtl/dpde_icg.sv
rtl/dpde_sync.sv
macros/fakeram_256x64.sv
macros/fakeram7_256x32.sv
macros/fakeregfile_128x64.sv
macros/fakeregfile_64x64.sv
rtl/dpde_mem_1rw.sv
rtl/dpde_mem_1r1w.sv
rtl/dpde_mbist.sv
rtl/dpde_tap.sv
tests/unit/test/tb_test.sv
