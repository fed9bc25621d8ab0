{
 "source": "clean build of commit d6ce44f (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 2.2",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/pleione_er/eco22/final/pleione_er.def",
 "gds": "build/handoff/gds/pleione_er.gds",
 "top": "pleione_er",
 "cells": 79675,
 "registers": 2824,
 "register_names_sha256": "f51d4d3d700348b227349eaf53c7b111e3770a0e8a343a6cfcb473784a5aeb19",
 "placement_sha256": "6e8cc76754c9c8fd20196175a6771b9e91d77039a65a30e395b0a029e9cfdb5e",
 "nets": 16739,
 "net_pins": 60083,
 "connectivity_sha256": "6c26b060052f8540b03b6169793a169a4511209e8ad07e5db2fb5b844e37875f",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 19643256,
   "sha256": "a578653f997f7e82cc3ca299df35e5edf4a74946d4138c592c120999656d0243"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 15132877,
   "sha256": "6fb3856257b8b85461dc9fd5760ace8d8e51024ecefe155ba43f6d95b224341d"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 39800312,
   "sha256": "c53c3c79d9adada7fb2e12ad6130dd0e6e49f90ef41235d4c73cad3becd33c23"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 31902776,
   "sha256": "431474d419b00706cb53b1375d37cb4b089aadb0150c0984a5455755d2222ee0"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 2716573,
   "texts": 392123,
   "sha256": "6ada60cdd77e3b2beca7bfde2cbcf09a919d5ddd5a5a84d3bac276b8ee81a052"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 2297186,
   "sha256": "6fb54cc5d3c08c561abd3b7be1d4e8d03317e4947d95a643f605c7814748b28a"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 498,
   "sha256": "638b03b3872e99a989cc90d8f9c9e037abbb87adf87b99f4d3d6ac9ba45b58dd"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 14517956,
   "sha256": "9516b249debdb8748203b2fecc5b6d31c0c687d2cbf50200c186f09f2358a229"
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
   "shapes": 4274026,
   "sha256": "39267112db7fa0a8635bf2341b4fdef42c198055bf6e2abecdcccf889d34d6a3"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 1344157,
   "sha256": "00cd8f0e3aa4a27f6e051486933b15a1d5447ab06395e127e94fde8dbc9497e0"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 12073907,
   "sha256": "d5a91241a996938799d3e700eaa0214154f21cfbddce297116fac17813371cd9"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 1237248,
   "sha256": "0e69ea89caebbaaa053d70c74f9a25a6f7795c371877230b368812c59ca3de7c"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 5906770,
   "sha256": "94609df0a2cc8d4ada35aa76462d8e89f1f07df5f43cab3bfb8a39cc3dffc555"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 5976844,
   "sha256": "f380270f02e9cf23d603bbb453e416f0d5a6bf9a506affa33300f04c9bdc8942"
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
   "shapes": 3226276,
   "sha256": "f4ae9453a050033f0629fa7eb5062d17fe29021ccbb333c462a70a13168cf385"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 3039391,
   "sha256": "38c6d03df84fcaee374aabec964d80670da0c89a3eb7efda887202ed1ea6c431"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 878932,
   "sha256": "93b97208de1729c64da73276b780879c570ee4985cfea167da2fe7cbfb920ac3"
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
   "texts": 13155352,
   "sha256": "6ddd1eed5ab2f73c474a786408be6c35e5904b8ce130b9a6cbd86b4285725f96"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 711296,
   "sha256": "71efae79fc42623c5572871f67d2ec34a631f30c7fa2eaebea279093549903c0"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 263155,
   "sha256": "ed9b4b1ec5e746ee42f51c9ecacbeac59d06fad8bf6a2cf0401e010c90cc5e2d"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 6292,
   "sha256": "0fe46b8862080fd7d2e84d7a9e5949f79e4f4fb2336cffc03d7678411e9e10d7"
  },
  "125/0": {
   "name": "TopVia1",
   "shapes": 83022,
   "sha256": "235ecd4e97a0189a360d618bf0a6a12d774bca989f4c11f116d9c0dbf9c16e30"
  },
  "126/0": {
   "name": "TopMetal1",
   "shapes": 46758,
   "sha256": "8d108a27b3bb48cfcd13f99251ff3a570885567a869a16c8a652907f3770e8d4"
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
   "shapes": 772360,
   "sha256": "d8b9d808c108a8cb624826072a66143e0540dd0dfc696262c24785c65c6aadeb"
  }
 }
}
