# written by scripts/gds_layers.py from build/narrow/final/rxbb.gds of make release on a clean checkout of commit 3246a85 (release 1.1), top cell rxbb
# layer/datatype, kit name, shapes placed in the top cell, sha256 of the placed geometry
1/0 Activ.drawing 8913733 223a263b9b2f0e9c9dc623928e2862d931956046c99653b6b5b0045e53ade0d2
5/0 GatPoly.drawing 6175604 a24fc5686a2fdb266ed2bb27c82e06b7baaaeb0082ccd12983d4d1448acea6d0
6/0 Cont.drawing 19759094 8a9afe4c35f4581534f1dc8c5e020b50d9774746800b37e9fe2c43844b9bac88
8/0 Metal1.drawing 12978357 b53461c27e6fe761e943cc705e56190cabfcd881be18c99f6211f3f4f52c3bcc
8/2 Metal1.pin 2398620 01c7e5f5dde618ecd824e27d0fb8ac9193b238d81aa5ad241e76248ab06a4d32
8/25 Metal1.text 907235 176c3c09d09c2817072b9ef7237320a3d6bea7db92c8c414b8d84b10d8ff50c5
8/29 Metal1.res 2244 a2a045a6372a3db8afb636bc9eea734d0320eb24132b61157943d45b09695d64
10/0 Metal2.drawing 7723178 0a2565d0e2adb42e461e993fe5bba08efb8e6f0f2d5ec3277beea5c26fc1e37c
10/2 Metal2.pin 7136699 a9c599fd5a4739dc4780067fa73e84b8517840d937cd7d13653bbb131e00f038
10/25 Metal2.text 2808859 7be14a31c9e702499eaaf9d7e5983964b10346b2cd28d32c331073c38d2315d9
10/29 Metal2.res 2163632 cb112b48a3ead063efecfe36b1d5794ab56088eb0995e6b4b9625620e25cf025
14/0 pSD.drawing 1752352 d152c43d49bac80cd9907072e0b052e0e34ba32832f463fff819a6c0be5ca05b
16/0 DigiBnd.drawing 587729 b201d38e4bf79d3b6c03fa18296e0915a0b745079aeeda14ea17b2bca9501791
19/0 Via1.drawing 4740191 ac651af75e9b62fda2f1e15421bba25ae484b7e45590f2350d3535526ccf15ea
25/0 SRAM.drawing 367632 1af97480fe03d11889ce872d47060a88c9f90730b9a8da9e7f71e3bcdeabbd06
29/0 Via2.drawing 2522173 b3ba77cda7789e434f353c13cbac830f6a7b58cf0e23cfee0eab87974ae6b90d
30/0 Metal3.drawing 3311308 25853e7e649d0e87a9052ca71f9fd9d6eb2c1bc3f5413ade14d6748ad8b13b28
30/2 Metal3.pin 3673390 4970e8a690fe8accdb7348340ad0e2086771d3a156f268ee2fa4735c91d766da
30/25 Metal3.text 1434910 079e19def61d7838cda6df6ec2946395ea88ec2e9ab047f4c3ce66a3293d177e
30/29 Metal3.res 1092864 ecc2085f55a2f137fa893a96c4ecd80e5589df716ed19f63eec31cf78705f605
31/0 NWell.drawing 1189773 28b8af274b285e09937b8394fb5ba3e5dc2581581eba3f65b5847c0549dc5479
49/0 Via3.drawing 1381344 a8d14203f80a67c5c3d4fb20fcc4f058a4f637bd1a2e74aebc2bb31ca285aefb
50/0 Metal4.drawing 374817 fdd25cfe4dd5c395be824f7d6d845dd9836052015ddfdc868e22de586f2efdc1
50/2 Metal4.pin 2552 0394cc6b0d0eea3fa82a0d0f3a42ca79f52280672a6f1f52c033ff287b5f00cc
50/25 Metal4.text 2552 697a1753fa07180363e9cb27314a5f520e863013552135d973463882fdf9210d
63/0 TEXT.drawing 8469534 d0aab52a0c6d2ee4e23c014fc4d23b25f93dacab0f6eb2f7802a37b62fb4b518
66/0 Via4.drawing 432143 9ba42b253c6d440054512ea77d4b6ff3e2f7921a49a2b2ecd1908dccf3435144
67/0 Metal5.drawing 134844 20feaef6c659f3798f335ae1594acbb4f5d0d4ef5882ac92a53d1b32737746e1
99/31 Recog.diode 38 c3209afbbfff04553601eb9f7a5aabf36d6140751b4988cc8cf14f734e2a3ab3
125/0 TopVia1.drawing 32576 098705a4b0c3322cd2255d6cd5f9cd7709ff5cd8ea756b5b1eafbb8ee7367428
126/0 TopMetal1.drawing 16456 cf3fe39b6bdb9113391d05b5a5ae51beff31590499f5f34931c8384cc58e6ecc
126/2 TopMetal1.pin 84 201373b6dd2f9955ce5f732f601c3a616b340dc932bae2111e4bfe5d4914c5b5
126/25 TopMetal1.text 2 bbc84617d6688d3bc3f4325cc3a55f96ed25c77caa8d7780a40ac6ed45ae3af7
189/4 prBoundary.boundary 260361 76fbfb9bb0e42773de44e97111e1762034986232469354dd1deac6686d1afd6e
