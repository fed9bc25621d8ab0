{
 "source": "clean build of commit 2b7df63 (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 3.0",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/pleione_er/r30/final/pleione_er.def",
 "gds": "build/handoff/gds/pleione_er.gds",
 "top": "pleione_er",
 "cells": 78958,
 "registers": 3034,
 "register_names_sha256": "ba3c265e2f49fe461de4ea1e776089bdc40aa8f13db8f629aae0eb640a6974e8",
 "placement_sha256": "292fcc18b3819ac636bef87a79165145cbadf5a26242d982a84a61fba234e0d4",
 "nets": 15964,
 "net_pins": 60267,
 "connectivity_sha256": "ae15cf7c54e1dd78f89adaffa0d91f870db38eb5370a73422e29ab5e33c22b08",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 19642056,
   "sha256": "6b3cd692a652f3f114114004566186a15cbadd9fa45a7ab03e92b8332cbb8503"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 15139619,
   "sha256": "8ac127c66931c83e3e32d79d85f6c104fa8b10f6b1b758a127467849ce903ba8"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 39870241,
   "sha256": "1b6ec5b9a36b575f422c0445b0d0dc5cef977f3988a98d5a49c49c73a8ea6b1f"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 31910227,
   "sha256": "bf7db03107b0dd2990311669508e1f51de4c64f506792aeef939d6204e0c044d"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 2715117,
   "texts": 392123,
   "sha256": "13a1e786fad9d8a1f711c2d5d1720bbfd7554a66cbe857e2e42fa1c87a4fc98f"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 2297230,
   "sha256": "366917ebefb539a996043a163ad345f0c7f85505d3e6a7d02c157aadd7dc4fc8"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 498,
   "sha256": "638b03b3872e99a989cc90d8f9c9e037abbb87adf87b99f4d3d6ac9ba45b58dd"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 14507212,
   "sha256": "99d15d0e37a110f76af6a243a40a9f3dc6de00f27b9dfa52b3705eded9102d78"
  },
  "10/2": {
   "name": "Metal2.pin",
   "shapes": 12230664,
   "texts": 19200,
   "sha256": "f191137da8ed99dc286773aaeef3e22bf4b9df9d503951f1d6076307ece79eaa"
  },
  "10/25": {
   "name": "Metal2.text",
   "shapes": 0,
   "texts": 7884936,
   "sha256": "5c23064a5846b98f1a9605a1272a3cc04c9ed2aa0fe6a5497e6cbf272df58848"
  },
  "10/29": {
   "name": "Metal2.res",
   "shapes": 2163264,
   "sha256": "90cd6e7cfa21f9241cb72eb3000799f6b4153af75dbc3c2943ffc4c2fb4033fe"
  },
  "14/0": {
   "name": "pSD",
   "shapes": 4271098,
   "sha256": "aa99d33e385e642c2b949b1987f9921cad4910d4f751f5ea4315ef267cbd4baf"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 1344157,
   "sha256": "00cd8f0e3aa4a27f6e051486933b15a1d5447ab06395e127e94fde8dbc9497e0"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 12074277,
   "sha256": "1890c03bfb55e6083950e92200d686960ce962b3421c2e33bb792ba65767c7db"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 1237248,
   "sha256": "0e69ea89caebbaaa053d70c74f9a25a6f7795c371877230b368812c59ca3de7c"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 5899462,
   "sha256": "639085614f1ef32e5bfc0c423ad1a83b8c0f296463cf862edf1b4ef01eb6a7e5"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 5945281,
   "sha256": "3a173b3649705019c7d1e2be0411610b6e9f90bf11deb87e0d03b94c8e6be8e8"
  },
  "30/2": {
   "name": "Metal3.pin",
   "shapes": 5658789,
   "texts": 92928,
   "sha256": "23105aed3e35419aec8da1040a5055d3d755d472a1ea3d2e82f7213b17bc3cea"
  },
  "30/25": {
   "name": "Metal3.text",
   "shapes": 0,
   "texts": 3372069,
   "sha256": "f61683583313152d736860cee49abc3db90c4372c4f161ff933671f989f6848b"
  },
  "30/29": {
   "name": "Metal3.res",
   "shapes": 1095744,
   "sha256": "13764ec1cf81c630d3abb2bfc4642ad9e8513f00de9a5d885f99425b51060484"
  },
  "31/0": {
   "name": "NWell",
   "shapes": 3224837,
   "sha256": "d670fdee8e2933e4abfb8b99e1e3576199d3565b1f8be08b8486036fa1b45ca0"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 3024681,
   "sha256": "a713b6bba78207ff668f9b4fdc58443c7ca3916d017611448bd0a508afa9a344"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 845261,
   "sha256": "858366dc1a67851515ffbee6b97c300f3230fe3da9a7b8a31d0390536a0d4e08"
  },
  "50/2": {
   "name": "Metal4.pin",
   "shapes": 3480,
   "sha256": "239a1fac369a7c2553e9a3c20a04f8af66e2504ca7594b6c9a30b4e6d40a7249"
  },
  "50/25": {
   "name": "Metal4.text",
   "shapes": 0,
   "texts": 3480,
   "sha256": "a1764cd3d4e44fc8d9d1b1ef35399e4eb4d9dfb467a3b0ae1f8b5b187a67d8b4"
  },
  "63/0": {
   "name": "TEXT",
   "shapes": 0,
   "texts": 13155120,
   "sha256": "f46f5b4856f4c226d0762b8e7c88183018b6de68f02c4f6150f786a20514c7d2"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 700476,
   "sha256": "5ef96f8f5142e71dad1499f23e59466f61a39173ae2abb0e37884c934601951e"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 241980,
   "sha256": "8a4f7e92094284545fba95444681255e4aa7a5e77607ead467465dfea21595e0"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 6060,
   "sha256": "a60a4d110cef71aef43ee954f45f5f596bc87f87e37f7caf5089811340255d27"
  },
  "125/0": {
   "name": "TopVia1",
   "shapes": 82297,
   "sha256": "8b4c3877d22fae23ccfc2d67dacfae1a147fcc3c9cbdae404d3e776ced2303d9"
  },
  "126/0": {
   "name": "TopMetal1",
   "shapes": 45598,
   "sha256": "5424eac0c8719131bc4c88687b06ff9106b46cb8cdc3d652b8da84b2aae05181"
  },
  "126/2": {
   "name": "TopMetal1.pin",
   "shapes": 420,
   "sha256": "18df170d6a5e26d324d041847570db5bf8625dfe54c6b41d1a38163570059472"
  },
  "126/25": {
   "name": "TopMetal1.text",
   "shapes": 0,
   "texts": 8,
   "sha256": "eb812db4b43ca20b225e50c8f1a27ed8e41f5a3e25c2d395d2123438a69521f3"
  },
  "133/0": {
   "name": "TopVia2",
   "shapes": 5195,
   "sha256": "57412dff2567bfde667fe2b50f7c0c66ac910038e9060a61b0049ce3b43ca34b"
  },
  "134/0": {
   "name": "TopMetal2",
   "shapes": 2872,
   "sha256": "fd0f1fa018269570cfb117f5ad546ec68eea86ce1143cf850c249a68c1c99d70"
  },
  "134/2": {
   "name": "TopMetal2.pin",
   "shapes": 148,
   "sha256": "1771b07b569b41b1cbf3deb09049c9fe22e6a2499efb756f2f572ccedbb10f69"
  },
  "134/25": {
   "name": "TopMetal2.text",
   "shapes": 0,
   "texts": 2,
   "sha256": "dcf5c30a1ec7d17e0647fa4eeeb9832633443d3570a632b9930a2fdcaf2046e7"
  },
  "189/4": {
   "name": "prBoundary.boundary",
   "shapes": 770929,
   "sha256": "e217def82b109db079816f88eff52aed6f939fdbc299c6b50d9a918176c9561c"
  }
 }
}
