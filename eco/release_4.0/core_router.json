{
 "source": "clean build of commit f97c536 (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 4.0",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/core_router/r40/final/core_router.def",
 "gds": "build/core_router/r40/final/core_router.gds",
 "top": "core_router",
 "cells": 76408,
 "registers": 3326,
 "register_names_sha256": "015ba83d965a6d618ec3377e000a92561d1578d5f12eeac17e5309689fe0d6d2",
 "placement_sha256": "88b9f5ab87683dcbe292aa5859e216f9a4f21270c092beae29739e945b20f6a1",
 "nets": 21106,
 "net_pins": 76342,
 "connectivity_sha256": "a593ef01986d2cab3a587c9df26ec961b84fb3944341add24c15d16f45eeda54",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 2829972,
   "sha256": "0e021c69599858e20a0fa74b20783cf2357cda88d05a999bad332c9bca932f80"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 2213115,
   "sha256": "83453642e4e94b4ea067739595500c34a495cfd2f01877d94d61621c8c2fd2e4"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 5122040,
   "sha256": "e6085eade9516c9be085ba8a71f6040d5ba9137f3974bb43ef28fb9e3b57240f"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 4665815,
   "sha256": "8cb298ac217bc32e172965c97163bc6d309606abe5651476edf218dd701c24b4"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 299497,
   "texts": 62162,
   "sha256": "aa9450fc73ea84f54e49131d68585d8d5e08c8dbc6632a5a7080200ad97a7b7f"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 234343,
   "sha256": "6b1712703c677a5e9db3d5a947a10455693266d9d3817d95b4e1d9dc4d7058ec"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 78,
   "sha256": "f9edca7f9256f5eefdac4b557680ffb609e334c351594648d4822457c34518a6"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 2170467,
   "sha256": "4628faf56596167a046044a0a1957e1adf519531b786a6f25074c5784920687a"
  },
  "10/2": {
   "name": "Metal2.pin",
   "shapes": 1853946,
   "texts": 3072,
   "sha256": "76cf0f8a2c58b24e52920c2ef65def7c52851b8601261f115e0bcf8bc0f9e157"
  },
  "10/25": {
   "name": "Metal2.text",
   "shapes": 0,
   "texts": 1195354,
   "sha256": "7513d669070efaeab4237a3d2bdcaa8036ebefafd32d8c3a67198d68923a2589"
  },
  "10/29": {
   "name": "Metal2.res",
   "shapes": 327760,
   "sha256": "c40f3c8a1e12495986c510fc86dd2540e04a1efdbd3a618850bd08ce05b09823"
  },
  "14/0": {
   "name": "pSD",
   "shapes": 567209,
   "sha256": "01d0dac33d908f0f304bd4c01a0083da15874bc03a40be083548ee622e2529c5"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 204036,
   "sha256": "f7e57fb6c632b4baee530a9fc658c56eb6883a758dfa35e535036248f8526ace"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 1793944,
   "sha256": "020ac691c34acaf1227d3828ee8954767ec3c8f8ec5ed22074d2d8d57109f307"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 187200,
   "sha256": "5c3d858a62eca773f3a7f7536833c5e80c09bece787f9109d3134564c4a603c0"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 860836,
   "sha256": "035ababc0a39802ab96f36947e20eca1ac44e8661de0772be172143a33a57f48"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 886991,
   "sha256": "cf10af2f091c4115d3aaa72ede8cfcfdcb481a3b107072d2ba6ef128a358abc3"
  },
  "30/2": {
   "name": "Metal3.pin",
   "shapes": 858140,
   "texts": 13312,
   "sha256": "d2a440960d1c11b3cee597354599f7f948b3c270890de7ca5e7277b17e171b8c"
  },
  "30/25": {
   "name": "Metal3.text",
   "shapes": 0,
   "texts": 512220,
   "sha256": "4a68eef4c7cdbec892851bffe24ba5a488ea44d9e9f0684577e40c69383757d7"
  },
  "30/29": {
   "name": "Metal3.res",
   "shapes": 166144,
   "sha256": "2f97d3707149422b4030593e29085cab99ddcc83e5581372e2fc077de797fbb0"
  },
  "31/0": {
   "name": "NWell",
   "shapes": 449227,
   "sha256": "3715fff841e7f5f1385b539a048ccec1d59e6c5419c10f4bc03268b98db4e717"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 447386,
   "sha256": "c44b40e9139f20a694de48ff2da0b4dfa69c93293c533f10576a54fe8eaddd87"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 123021,
   "sha256": "45017e7174210bcccdfbd9484d47c8b6121888172c4200bcf7c5b120bbf1534f"
  },
  "50/2": {
   "name": "Metal4.pin",
   "shapes": 782,
   "sha256": "2548eee2c54968eb52d859f36df4bbaf3d0b1ea0519d7f94f4b9b2d5a3362d98"
  },
  "50/25": {
   "name": "Metal4.text",
   "shapes": 0,
   "texts": 782,
   "sha256": "0f184ad50c641e4bf5060ff9ea8eb693091405333c67e01166da8875a0422d45"
  },
  "63/0": {
   "name": "TEXT",
   "shapes": 0,
   "texts": 1992084,
   "sha256": "fd0d252ce598538542110d1932d3f20f0db12297e3682fa3025c193080eb13e6"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 76573,
   "sha256": "3b2f719180a4a429eafcdbf74876c98e415c6e49cd3f50e2fb736e22a0bb751e"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 33337,
   "sha256": "9af457de8755b6cd93e346514a52555b91b163d69a269c6a98befc0a158c22b8"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 152,
   "sha256": "6ffba3076b87c2428f457ffcb0aae6ec889db075a99aa17623607194c88659fc"
  },
  "125/0": {
   "name": "TopVia1",
   "shapes": 8030,
   "sha256": "289f996aacfc95f46c71e2ae11ac69d47a0276dc01905c46ca13fa13300efe7f"
  },
  "126/0": {
   "name": "TopMetal1",
   "shapes": 4155,
   "sha256": "10dca67d1a8c5f90848c8df1a426d2173d6ba2b00615ac18dbe1ccff80e861c2"
  },
  "126/2": {
   "name": "TopMetal1.pin",
   "shapes": 105,
   "sha256": "d0855b10685de65db77b6e6223c9c40ad1b3bd9182a5dd43fe9c86c9f85db567"
  },
  "126/25": {
   "name": "TopMetal1.text",
   "shapes": 0,
   "texts": 2,
   "sha256": "a62755c942784d20734157a008805a857f201c2203380c7311698b5863e33835"
  },
  "189/4": {
   "name": "prBoundary.boundary",
   "shapes": 76829,
   "sha256": "d8d36ca9ca464c66a2666c7cd4f7dd0621d42654d002e0b9addb3100d697de9b"
  }
 }
}
