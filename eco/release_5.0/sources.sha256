08adc6c1ece8985e8650922ac0d8340c628c0f68359e98e0de7529ba3ba926b5  rtl/common/clock_gate.sv
b2f966069e176e29560ca2ec3a589003799c46d47c8531a62e7dbc9e3edf8e1f  rtl/common/er_pkg.sv
886eb9192b2d5bfb4d886c4662349440bce983c6ca50dc2cda6af6b5e9b10962  rtl/common/reset_sync.sv
8e9ce4e4dec8502a99fa0e18f0fe773a5bb878a0c0bdf6e8ee4b78af1b78b158  rtl/common/sram_1024x32.sv
5e2a42ecf5edc8ebae4d4aa583038c6f50656e1168a3ea32cd14642877a23613  rtl/common/sram_256x64.sv
c7059ffc40377c925dc29d34de5f07d95390d1860b05058f845436583b6e1adb  rtl/common/sram_512x64.sv
d0b2a6ffbf7fdc57ea8d8daee3f995d9963d73df1f24ab8ea8e5d273150ed9e7  rtl/common/sync_2ff.sv
058d71946160a886ac6ec5ae36ee2b667a3d63e6f2a058db16c9b6fb5817c7f9  rtl/core/core_config.sv
bf85ca2fcbd5b4cc305feb173fdaec50a1d2ab8cc826fcfbe95b4cf2589c6feb  rtl/core/core_router.sv
f95a224b4d914b42778c3ce7ee34d0e2e89b7f8334d9068fe0b45c6d7e9f6f54  rtl/core/event_queue.sv
1f5b022c2d33bf418d256224d9a9c235dd902e11df18479c7c2efe7a718f302a  rtl/core/source_lookup.sv
f9b527466eefa01f013d7752c698992a40fdd47179c57fa5aa0eea3dbe0b7b31  rtl/core/spike_input.sv
5c055605e2a94ff8a378e6788f0118a2126bb9fd9139053b975c749fb762036e  rtl/core/synapse_output.sv
a0f140a996aa867c085c44abb3b9dde266e750c0e9abe29052643435da993445  rtl/core/tag_lookup.sv
3fa266473dad06bf0dd2b94bbd4f4fd977ac9c7a54114ed9b5bb946807fc43ec  rtl/core/tag_queue.sv
595a41996272a500bc6cb1ef7d30a2ecf9410db2eba4b8a17f786cd85ab38b30  rtl/top/event_delivery.sv
9871c800e08e159a79a4d36ec97ae4463b5c61caa6c3b93327106d9bee857b46  rtl/top/event_inject.sv
7d15d6381bb6259418e0c1ca7478c2f2968dadb23708332af72abd758873f8fe  rtl/top/ingress_lookup.sv
0c0ef7e9dadc6c52577b9a47b3f9d2bef734ffe7ec19f24c61b768bac22844cb  rtl/top/mesh_router.sv
0cfa34a1fda62f99ae9ca654a67e2a8988ab1bde64f00638564843b6bc803d31  rtl/top/pleione_er.sv
a5dcaf6b4eab7f0127293f7178fd6a8efd4d4148d12e85c3d8ad5effd727a9af  rtl/top/reg_port.sv
4204a554adf7207f50c362745f26a8aa09b61f0ed53fe81ec2d253749cbab21a  rtl/top/register_fifo.sv
38b6411007770b2006e9bc95ac32ecde9f4859db23c2b3d7c6a435a271b6454c  rtl/top/round_robin_arbiter.sv
1965d4a84d955d8ef51515abdfc92b078766eab2354a205b82ee33acaac3cd27  rtl/top/top_registers.sv
