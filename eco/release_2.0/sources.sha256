08adc6c1ece8985e8650922ac0d8340c628c0f68359e98e0de7529ba3ba926b5  rtl/common/clock_gate.sv
5137f5bd8200495f29586b6fcdd1ad5e5e1c638a67a865b809a467b24d0efcd9  rtl/common/er_pkg.sv
886eb9192b2d5bfb4d886c4662349440bce983c6ca50dc2cda6af6b5e9b10962  rtl/common/reset_sync.sv
8e9ce4e4dec8502a99fa0e18f0fe773a5bb878a0c0bdf6e8ee4b78af1b78b158  rtl/common/sram_1024x32.sv
5e2a42ecf5edc8ebae4d4aa583038c6f50656e1168a3ea32cd14642877a23613  rtl/common/sram_256x64.sv
c7059ffc40377c925dc29d34de5f07d95390d1860b05058f845436583b6e1adb  rtl/common/sram_512x64.sv
d0b2a6ffbf7fdc57ea8d8daee3f995d9963d73df1f24ab8ea8e5d273150ed9e7  rtl/common/sync_2ff.sv
325681a2188fd39373bdd613167aff0f2c72b82f1a862eeef7767dbae9fe29eb  rtl/core/core_config.sv
c3901cee46c94d39dfa722c53382706261c185a237d02b59fc583ea729510858  rtl/core/core_router.sv
f95a224b4d914b42778c3ce7ee34d0e2e89b7f8334d9068fe0b45c6d7e9f6f54  rtl/core/event_queue.sv
ba5320a7369e01f4ad1f13b990747c63af224f69087f0f393519928d65bb7cf8  rtl/core/source_lookup.sv
f9b527466eefa01f013d7752c698992a40fdd47179c57fa5aa0eea3dbe0b7b31  rtl/core/spike_input.sv
26aa3e16eb678bcb3df1fb809192b4132aa64dc7e2ca215cabbbea94a6874172  rtl/core/synapse_output.sv
2c93e66f2c762cb9dac7f2b56f06a700ba50cbe49fa16a954cc25065115432ef  rtl/core/tag_lookup.sv
3fa266473dad06bf0dd2b94bbd4f4fd977ac9c7a54114ed9b5bb946807fc43ec  rtl/core/tag_queue.sv
08b84c8491cfae24bcb1a4e80eeb01ebe44d272c3090e86cf902f2f22830f30a  rtl/top/event_delivery.sv
7d7093fb333df23779e437bd110899f9c936b1e5cb33e7ff82bcc8271add711e  rtl/top/event_inject.sv
7d15d6381bb6259418e0c1ca7478c2f2968dadb23708332af72abd758873f8fe  rtl/top/ingress_lookup.sv
0c0ef7e9dadc6c52577b9a47b3f9d2bef734ffe7ec19f24c61b768bac22844cb  rtl/top/mesh_router.sv
bcca046307018a64d0d95b77cca43638d0bcd4ed48a329e267234f757a695312  rtl/top/pleione_er.sv
c174e2bf6688e3713abf99161027ce458264b3763b13c5d6b42e5844b5c065ee  rtl/top/reg_port.sv
4204a554adf7207f50c362745f26a8aa09b61f0ed53fe81ec2d253749cbab21a  rtl/top/register_fifo.sv
38b6411007770b2006e9bc95ac32ecde9f4859db23c2b3d7c6a435a271b6454c  rtl/top/round_robin_arbiter.sv
74a93c93da0abd471a9056ef3f09204a010a25e1d3c5f4d494df97ac4db6addc  rtl/top/top_registers.sv
