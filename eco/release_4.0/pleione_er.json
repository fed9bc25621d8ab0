{
 "source": "clean build of commit f97c536 (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 4.0",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/pleione_er/r40/final/pleione_er.def",
 "gds": "build/handoff/gds/pleione_er.gds",
 "top": "pleione_er",
 "cells": 78832,
 "registers": 3034,
 "register_names_sha256": "ba3c265e2f49fe461de4ea1e776089bdc40aa8f13db8f629aae0eb640a6974e8",
 "placement_sha256": "b17505ef4c8125ceca2db883ae866e5ac07637df1a5b2fd8f64f2c6740de9811",
 "nets": 15926,
 "net_pins": 60279,
 "connectivity_sha256": "65a7bc3f7e9dc1c2aeee72894d1e50145e0f5906dd9d02eee6f59382f089f1ff",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 19646031,
   "sha256": "a6c0e00b85c10d59bf694bc2053846537a80e29d454ae7f8a8c54743cd1de839"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 15141666,
   "sha256": "9c30daae9e3a245082fdc9f2351f58c84e43a9a74212c1c56a4bcc885e9f7e5b"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 39873399,
   "sha256": "be7f353aadd5b6fea2702a3f80e0f12d41ad3b5c3854789d69dcd0806143c978"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 31918138,
   "sha256": "0237da7957b96986ca66d84dc69447046b919d87e878e54ad818c561a0460a97"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 2720032,
   "texts": 392123,
   "sha256": "a89152fb409a12ce61cbcb94ad0f55be172642d83cd8581a5ce92de0221d39a5"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 2301191,
   "sha256": "cf94a1955e13e2d2043ced91bcee763ef1b76776b4cc26e78f2496726927b4be"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 498,
   "sha256": "638b03b3872e99a989cc90d8f9c9e037abbb87adf87b99f4d3d6ac9ba45b58dd"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 14517929,
   "sha256": "0fe2ddcec67420539fdcf3182d28407943fa35b01d58ca186108ba12af12938f"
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
   "shapes": 4272302,
   "sha256": "fd635b9249c68939d75f478a8f657b474f8a2885c616ed26bf9d0dc75d3ad59a"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 1344157,
   "sha256": "00cd8f0e3aa4a27f6e051486933b15a1d5447ab06395e127e94fde8dbc9497e0"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 12076960,
   "sha256": "9795147f47f4b281af755f363871b6c511f5366de1b6cd40ce3389e7769e2bf4"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 1237248,
   "sha256": "0e69ea89caebbaaa053d70c74f9a25a6f7795c371877230b368812c59ca3de7c"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 5907950,
   "sha256": "83d84ec6711b24f721dae653b49ff1dbadb5aa028ef746c3c4dce15c71b175d9"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 5975264,
   "sha256": "0fccf49842a125a0914dce6157cda1f4b39d1ada2b500f20c01014ddce529246"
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
   "shapes": 3225509,
   "sha256": "2c7634c6ae31f3846f83cfaf74da2d423712914fbbb098594d3650e5bac66673"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 3036741,
   "sha256": "00de1cc64762d94644ec62db9722179b807c0d74f30fc8906ba8025e2fee5718"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 876678,
   "sha256": "17a0e519e96d9e27a3b50cf59613ab43bf79b74f4fd7beb8502a919d66de7904"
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
   "texts": 13155532,
   "sha256": "16ff237090a14ea6d81ff66cf2a0faee0d21f24ccf8d87ac07da4bf454a20135"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 711878,
   "sha256": "3cec0c7d97c6a737862b5424a213f7c961d611e585f2e705998f1fe870235970"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 258627,
   "sha256": "9984b355b27647e07f530ba3bd9341dfa07c590b9e0ce80164161da0177a2f53"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 6472,
   "sha256": "fed9e585e3d8d584e2e0bccc49e1a68257df93e65d8d4781337ed7bc18ea766e"
  },
  "125/0": {
   "name": "TopVia1",
   "shapes": 82271,
   "sha256": "1655a55d019aa8b5287470d11363ae22b28aff3e14d9f9550c545d2d3aa34f43"
  },
  "126/0": {
   "name": "TopMetal1",
   "shapes": 45555,
   "sha256": "fd40bcb5778a527145660acd8f0efb99c10231ce2bdd71d81c8a72f49e2e874d"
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
   "shapes": 771517,
   "sha256": "1251ca4c53fe761b045ad250eb4da8c1107f8e8463ae9a81c588c40c3aa7bb1a"
  }
 }
}
