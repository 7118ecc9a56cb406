# written by scripts/gds_layers.py from build/base/final/rxbb.gds of make release on a clean checkout of commit 3246a85 (release 1.1), top cell rxbb
# layer/datatype, kit name, shapes placed in the top cell, sha256 of the placed geometry
1/0 Activ.drawing 9059134 9af63084b0f1c5aac53644d4d71e38f3c494f64b6b2965ff85558f5ca9150ce0
5/0 GatPoly.drawing 6224879 38b3be5ac75f24acf2e2d1449dbeda636e233acf096762fa4f25d680fca38fc9
6/0 Cont.drawing 20470898 e134ce48636862ffaa3f731928cd322e0698024a308e10b950e73b25469f459d
8/0 Metal1.drawing 13077129 5278c26e9e91633775eccfbd44473c1259d72252c9260ed5dbfa840819a98d3a
8/2 Metal1.pin 2495081 ecd1d95d28ee38fb934f52169cc653719ec7dba0e9ef925670003ea643bbfbb3
8/25 Metal1.text 1004234 ec0b413147d54b00fb854fbca18cd89dbed810dbce5ca901555419070551ba81
8/29 Metal1.res 2244 a2a045a6372a3db8afb636bc9eea734d0320eb24132b61157943d45b09695d64
10/0 Metal2.drawing 7710937 851118f0671c8f9f6ce30e5e2eb8162eccdc814700e25e14e6926fbe5e34a4c2
10/2 Metal2.pin 7136699 a9c599fd5a4739dc4780067fa73e84b8517840d937cd7d13653bbb131e00f038
10/25 Metal2.text 2808859 7be14a31c9e702499eaaf9d7e5983964b10346b2cd28d32c331073c38d2315d9
10/29 Metal2.res 2163632 cb112b48a3ead063efecfe36b1d5794ab56088eb0995e6b4b9625620e25cf025
14/0 pSD.drawing 1849550 331bf6dd312eee64360b81d22a90509434474239eb50819394a7a2a3d90e65e7
16/0 DigiBnd.drawing 587729 b201d38e4bf79d3b6c03fa18296e0915a0b745079aeeda14ea17b2bca9501791
19/0 Via1.drawing 4749601 dbfc94ce8e6615a5b600a56b851b9aebdc23a4832336b606225c39eb0e40335e
25/0 SRAM.drawing 367632 1af97480fe03d11889ce872d47060a88c9f90730b9a8da9e7f71e3bcdeabbd06
29/0 Via2.drawing 2526376 620b4a5fe4d937bae8ebb72e7834f4fbfa9710539165455d4138e971c2f13577
30/0 Metal3.drawing 3309962 34a23dbfc6fdaf6dfb197a45ac11d582a5ea19da7231d8018f8d83757b5d318d
30/2 Metal3.pin 3673390 8058fdfc80a735214a26dc5b59d496de0c4e12eae69b54343919718ae44a58a0
30/25 Metal3.text 1434910 267641aa43fefd1b3a6ff7621423a78b2a3a4708b57aee12270eb52d8a6784c0
30/29 Metal3.res 1092864 ecc2085f55a2f137fa893a96c4ecd80e5589df716ed19f63eec31cf78705f605
31/0 NWell.drawing 1238523 2886bf6a64f57e0e1820232e97a9b45d55afc49a1d2a22ac2a0fd3de702e07eb
49/0 Via3.drawing 1392219 db538c2cd95dfa53ae09fa9943180354d1939dbe3640fa5cf5c92f0aaf0713f0
50/0 Metal4.drawing 383463 4a2bf9eb92c14fef99ed951d62d80d3c6caa3b33759340f2c196835a0b8c7605
50/2 Metal4.pin 2552 0394cc6b0d0eea3fa82a0d0f3a42ca79f52280672a6f1f52c033ff287b5f00cc
50/25 Metal4.text 2552 697a1753fa07180363e9cb27314a5f520e863013552135d973463882fdf9210d
63/0 TEXT.drawing 8469512 8d2c550da734b84cd55fdd322a75de8fffc7780f1d091bb43da7dc648f6a351f
66/0 Via4.drawing 442515 8eb895116f737ba2666efb3d4e2493cbd3585fea4c67d8a36497d6e7fe1938f7
67/0 Metal5.drawing 146508 1315fafa7b80a6837a21b2d8ce505b13c9876e66f14c8a6128966fd5c095bc9e
99/31 Recog.diode 16 26b895d53c0b2cdde12565e71da13824270ae356f7c9cd9fcf784c98172d5d99
125/0 TopVia1.drawing 36534 1115d674bb5f9d0af790322290aba1574c533efcb18e0cd719c6e82842bb6107
126/0 TopMetal1.drawing 18435 fea3b11ea910e6189b7a080fc5794081c082c0555e2afc311c4d8caec735264b
126/2 TopMetal1.pin 84 583c6da9e69b98485188c56c9098f60079337fc50f9f7a25202a4a850297fbd6
126/25 TopMetal1.text 2 bbc84617d6688d3bc3f4325cc3a55f96ed25c77caa8d7780a40ac6ed45ae3af7
189/4 prBoundary.boundary 309101 7e53f81e3841e687c57673d3bfc1d7461376f92680b1d1cfcda3a3347d1c2c53
