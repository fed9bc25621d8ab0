{
 "source": "clean build of commit 2b7df63 (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 3.0; the partition is its release 2.1 layout",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/core_router/eco22/final/core_router.def",
 "gds": "build/core_router/eco22/final/core_router.gds",
 "top": "core_router",
 "cells": 76302,
 "registers": 3319,
 "register_names_sha256": "16e074c7df87cd1592a9ab4d4fc1a141574a92af44d15a18870f0ae4cc210c29",
 "placement_sha256": "6cbc4f0d6d6f1a0fefd367fab6c9fe9d86cb39c885a9e0b74e5022203f499cc4",
 "nets": 20976,
 "net_pins": 76010,
 "connectivity_sha256": "fc36b2ffa766a2ad08347f8305626dc54a7013388164164ef1f339392608d826",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 2829392,
   "sha256": "0ddfaad37f031e2ae3dd22d6ea9f94e50e082802922da1bcddb0dceefaee5e7c"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 2212808,
   "sha256": "119bf34076869766dc7edabb36218222bfb68950335e9365ba006f22360372fa"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 5121633,
   "sha256": "75fdf2732c8772ebc3332fd3e768c6375c6902b4ad30168e0274b4acba43a012"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 4664804,
   "sha256": "77bda49a2fc3ae628da7a68319793d9f24f3cc9b5c03264b8cb19d122e38379c"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 298830,
   "texts": 62162,
   "sha256": "8728b1b3f15ebc09896d7a68827681606e757f0584521d60e359837e14093b3a"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 233787,
   "sha256": "d62693c28b508ab491c1723199e0e20e9160795a2d68ef7f7d6d19b8cbf7a984"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 78,
   "sha256": "f9edca7f9256f5eefdac4b557680ffb609e334c351594648d4822457c34518a6"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 2169142,
   "sha256": "43a14a18a9d0c6975df1ba29a0ee7467fa43c6ed624a94934348d1ad4fac6bb0"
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
   "shapes": 566990,
   "sha256": "155ce6ef556e76ee767ae4f7dec3c0b5d4ff6e1ff91925dac4df01287ca4c254"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 204036,
   "sha256": "f7e57fb6c632b4baee530a9fc658c56eb6883a758dfa35e535036248f8526ace"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 1793612,
   "sha256": "3fd4bd7bd4e2ef318cb63bd7221db90e52609a0a6c61d2a625e530ee1e59aa81"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 187200,
   "sha256": "5c3d858a62eca773f3a7f7536833c5e80c09bece787f9109d3134564c4a603c0"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 859806,
   "sha256": "92d282bc58213e179c8b6a6cf69203d61a7b589e82cdfb5782c786d666a6d622"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 882544,
   "sha256": "fe44b43bf7817b2b54d7cb251e9b5b85fdeacf9e0944e5f3984eb5558ace6449"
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
   "shapes": 449117,
   "sha256": "7334d602e5d4cd528b7b706ba031ca6aa8462184ce7989d7c7498a394da74a39"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 446036,
   "sha256": "9321ca3d209d7ca17a7b87ca6fbd0399c65bf29cf22c3708b62de8c835742d10"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 118635,
   "sha256": "c1ba918cd601e9b1bfc3e19f47febbb531ba810e8da2297571f10dd72487749f"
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
   "texts": 1992082,
   "sha256": "d4d5e992824a8ce27cf986855a094e2db9e576fa02cdaf66ba0d821b0ab22d01"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 75319,
   "sha256": "f1afe6673894ba1d0fdc65c798c3a542492d9a3e00037f0a7ccb9c175763b97c"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 30918,
   "sha256": "789fb8a4035ea54cc87d3b71fa6666ecd6b3177b3274ce8958cf522f578f381b"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 150,
   "sha256": "ccd953dd73420ddf32e59874b96de73041d7275c36db9cd050a7321ade6b3921"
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
   "shapes": 76723,
   "sha256": "106e5a20c02d41daa8ef29430ecf60c8be24b59e1b5fdbece37b1d7d1f5b09aa"
  }
 }
}
