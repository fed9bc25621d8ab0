{
 "source": "clean build of commit 0716ebc (make signoff SIGNOFF_FLAGS=--record, then make handoff), the hand-off of release 5.0",
 "generator": "scripts/eco/release_record.py --write",
 "def": "build/core_router/r50/final/core_router.def",
 "gds": "build/core_router/r50/final/core_router.gds",
 "top": "core_router",
 "cells": 76682,
 "registers": 3331,
 "register_names_sha256": "71b59e03281eaf9f6ceb083536464bc4f6ecdad035915cce132bf7cbb989af52",
 "placement_sha256": "ef15f5c2ba4c06b40c313e26e13fc520768cbec120be49999584d55b17fe0d84",
 "nets": 21475,
 "net_pins": 77119,
 "connectivity_sha256": "666ecd54805192e50477e4742b21ca99ecf22d2f7f813677c25a8b9cb4927b00",
 "layers": {
  "1/0": {
   "name": "Activ",
   "shapes": 2831211,
   "sha256": "4fba8e195aabc64043124fbf1de799292b930ccd1428f937323d8fdcc6385842"
  },
  "5/0": {
   "name": "GatPoly",
   "shapes": 2213858,
   "sha256": "371384c3580ff76e02ebd239c7a29c3816ad0651251f8eef441865e9a15adba1"
  },
  "6/0": {
   "name": "Cont",
   "shapes": 5127928,
   "sha256": "109e4e2bc9fc07904d8a7dc5474ebc72055bd5a89eb4fd79393a2c4b969057ad"
  },
  "8/0": {
   "name": "Metal1",
   "shapes": 4668392,
   "sha256": "df19b692edf7caa91bc450e16f31368316cc2f298166e7811387b4ca2ad28a2d"
  },
  "8/2": {
   "name": "Metal1.pin",
   "shapes": 300974,
   "texts": 62162,
   "sha256": "1c07e33757ca17d1b09cf87d1548c416f16040fc32ebfca2dfd6ccbf9a6f373c"
  },
  "8/25": {
   "name": "Metal1.text",
   "shapes": 0,
   "texts": 235692,
   "sha256": "4ccaeea57d7c369506bd0e2ebe2d2b17fa8bb5fcd0b57ca401d31f6d87e8b660"
  },
  "8/29": {
   "name": "Metal1.res",
   "shapes": 78,
   "sha256": "f9edca7f9256f5eefdac4b557680ffb609e334c351594648d4822457c34518a6"
  },
  "10/0": {
   "name": "Metal2",
   "shapes": 2172046,
   "sha256": "749d86d2badc33eb0fbe9c70aad2d93466491acfe1d2165e1ed550850f25a933"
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
   "shapes": 567727,
   "sha256": "29a94457de8ec664bee21e1ba3c68b9e5e0ef853d57b3c52489dc8cb84c17ba8"
  },
  "16/0": {
   "name": "DigiBnd",
   "shapes": 204036,
   "sha256": "f7e57fb6c632b4baee530a9fc658c56eb6883a758dfa35e535036248f8526ace"
  },
  "19/0": {
   "name": "Via1",
   "shapes": 1794721,
   "sha256": "ce955017bbcf3dab1a44122ac15d626fc09543a080d62dc2819295bfb81abf63"
  },
  "25/0": {
   "name": "SRAM",
   "shapes": 187200,
   "sha256": "5c3d858a62eca773f3a7f7536833c5e80c09bece787f9109d3134564c4a603c0"
  },
  "29/0": {
   "name": "Via2",
   "shapes": 860269,
   "sha256": "9e1b61bee18a01a8a1b76f73b4edb0e52738cf7ab982d15e8eb4dc999812a65e"
  },
  "30/0": {
   "name": "Metal3",
   "shapes": 882373,
   "sha256": "9475cc3d1716efeb46b754f6b10868d7e477e868746961b398d8d5fa1bfc8b5c"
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
   "shapes": 449497,
   "sha256": "095f5ca7414378ff1d1cc2b5e2d9491f9d8df2ce7a39de45398b7ad4465d69b9"
  },
  "49/0": {
   "name": "Via3",
   "shapes": 445538,
   "sha256": "a6c958ef4eac782866ca3c6655b04ff0d1e8e6fbf54b70926c21b836b2bad8ca"
  },
  "50/0": {
   "name": "Metal4",
   "shapes": 116543,
   "sha256": "cdf60714268df2d7e2bbbe4251222457922f9b0cb81806b61541e8efe0d15de0"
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
   "sha256": "73c1ea68993644ccdbce8bb2206d9f30fd467960e7488b96f8ab497e76e1e48b"
  },
  "66/0": {
   "name": "Via4",
   "shapes": 74667,
   "sha256": "db5f201bfeae587baec547b9dd0cb8a69640be05649d75887f350d667c0b2b02"
  },
  "67/0": {
   "name": "Metal5",
   "shapes": 29486,
   "sha256": "2138344bfdaeb293a80978e05ed878555103697a0d6e5b1c662bb5d506257e28"
  },
  "99/31": {
   "name": "Recog.diode",
   "shapes": 150,
   "sha256": "769ed2ee7f0a404f91d962cf850a8da78b927f900678b79a31d0cb9ad7d1e166"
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
   "shapes": 77103,
   "sha256": "21ee12a449c108cc43f24f0691f62c3ea0979feacba746f3df69fdc0f08561d6"
  }
 }
}
