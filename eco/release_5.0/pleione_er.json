{
 "source": "clean build of commit 0716ebc (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 5.0",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/pleione_er/r50/final/pleione_er.def",
 "gds": "build/handoff/gds/pleione_er.gds",
 "top": "pleione_er",
 "cells": 78949,
 "registers": 3034,
 "register_names_sha256": "ba3c265e2f49fe461de4ea1e776089bdc40aa8f13db8f629aae0eb640a6974e8",
 "placement_sha256": "85bb1fc420b5f94cf9db5f46be0f6f0723fe8fc29eb809ae9f6a853aa5295d5e",
 "nets": 16113,
 "net_pins": 60688,
 "connectivity_sha256": "6f8168c75b7594723ab7f362701dd764804d5c506d3d559fb5bad5fbeb2447e6",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 19657002,
   "sha256": "8c7fba9405892668a58914a0c8642047b028f06a50ea1f8ec9eb4b381bf8d118"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 15148340,
   "sha256": "bbcec1977ad9743f2be2f390af0509a2ebca0da9b83679f28af3f89b59f15ab4"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 39927601,
   "sha256": "d3bf7a6ce3dc6e608433eeb14fb5466914feb0aeb135b6b863ee38b675d68598"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 31940783,
   "sha256": "c72b6f7f7f2dcca1b268460889c861b3539d81303d09034f86c69a538d584db7"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 2733311,
   "texts": 392123,
   "sha256": "d60d95371530c926d4fcb4393268e2249be0413cbf5137a3be5dc36e087599b7"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 2313398,
   "sha256": "929dd6874a9213d9e6ac697f86d9de38db624b9ab430dde07b56f664355ea1c5"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 498,
   "sha256": "638b03b3872e99a989cc90d8f9c9e037abbb87adf87b99f4d3d6ac9ba45b58dd"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 14527576,
   "sha256": "15a0c6ffc121e0757089590853d19e406792b1003d0cb334407ad65bde3475a2"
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
   "shapes": 4277044,
   "sha256": "763368a654e0eba0a097da831e2bc65b02b6e22ada92494e47f066dbce472778"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 1344157,
   "sha256": "00cd8f0e3aa4a27f6e051486933b15a1d5447ab06395e127e94fde8dbc9497e0"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 12083988,
   "sha256": "c907b47b6f1e43656bc5fb1ad7a204f546164dbd999b3ac87103127b0306903c"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 1237248,
   "sha256": "0e69ea89caebbaaa053d70c74f9a25a6f7795c371877230b368812c59ca3de7c"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 5904216,
   "sha256": "af21294075ed3b4c468f7ce1b64d4c8681565cd6186017bb91de2b4c8d7da667"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 5946498,
   "sha256": "112feb96b140cbf149583945cb7816aa9a35a65337bff6ab962d41bfa3d768d2"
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
   "shapes": 3227891,
   "sha256": "ce721511bd33de864cc0cc82bd0ed01f46aa84da222bbaac473aec662eff157b"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 3020973,
   "sha256": "a05a6917d11acf545f00497e23604d256bbffafa1fd44a732b32729894feafc1"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 833318,
   "sha256": "f61cd6fa5853c41c3237a0460dfe1154808f3f9d6fb35cad82bc0c695787e6ee"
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
   "texts": 13155256,
   "sha256": "7800e3957bc14718097b47f94f38dac61f420a11fb62acda4f821e6bba1da59e"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 695646,
   "sha256": "b85e55bf914ed824ee4d268f87fa9f5e0211bddbaf15532a7e0d5af72db101aa"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 234731,
   "sha256": "52442daee9afc56edbcc1424109df7bbe9b052201aa36d8778a37057a0bcda03"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 6196,
   "sha256": "6af94b38241fd7b16c0c54f551cd21a0deb364fb69563840e315e80968942d83"
  },
  "125/0": {
   "name": "TopVia1",
   "shapes": 82424,
   "sha256": "f1a5f17701bf3899d16f8c562b28c3c1f5ab45f2e9fcc46d20f03cece3ea1746"
  },
  "126/0": {
   "name": "TopMetal1",
   "shapes": 45800,
   "sha256": "989c90c44c2e31605529d3059ea18a1a5abbc35437398a460f73bd6add2b684b"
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
   "shapes": 773971,
   "sha256": "38b573cad5214722cbcb5bb3b745a61de6426f1b08b6fabed4484ef82e0d56b6"
  }
 }
}
