# Layer digests of the release 1.3 sign-off GDS (build/flow/final/plrx_chip.gds, make eco-base-digests), written by scripts/gds_layers.py digest (GDS SHA-256 d4a48ba0b3495d01ca3660bac44ca4c978bdc4789adfdeec1a66983dc0d52dd8, top cell plrx_chip). Edit the generator, not this file.
# Each SHA-256 covers the layer's shapes in database units and the placements of every cell that holds it, sorted by cell name, so header dates and cell order don't count.
# layer name cells shapes sha256
1/0 Activ.drawing 218 819 ab1a35be4968ea49440b3a24430c8d64384df53dde3a14d18c51a8f1e92e9ff0
1/22 Activ.filler 1 43193 4965008009613d7c77ea78d4d9606a8788a9f1d4ce0be3a8eef670988f8ab0f6
5/0 GatPoly.drawing 190 646 b837e138a268562b1e4691910b8e24cd1a55c7a9793cd87cd8ff01279011ce8b
5/22 GatPoly.filler 1 43193 a3d366685c16b3185ac6b620665ff1cee9d355a1d21b50a8d9aaf43fe1bef684
6/0 Cont.drawing 221 596097 80ab06549294a079ebd8a7a22c99189f0b7a38eda0297e0988f06d0c1506e9d7
8/0 Metal1.drawing 302 55998 84bca0a1e4706a56d88262dcd134b1e7acc6a99cbdc24a2d370a7668c0337bd1
8/2 Metal1.pin 193 857 40b778ef5aea0123c26913d46cb52442ffd7c0a796f9d1c3edfa726f620241fe
8/22 Metal1.filler 1 65384 a4a7676cee53b6696b405828789852a28a1332ab692316b0b3e313aca10f2b73
8/23 Metal1.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
8/25 Metal1.text 129 493 9127a70b0ed6f2295c815b9ec3b416a65a25f032f9777b32628da6db48dbba5a
8/29 Metal1.res 12 1 e305efab700fdfa58bef034ced611cb84d85a1d977aa8832fa0e0b4d812b0a5c
9/0 Passiv.drawing 2 9 98c08860126fac5ff53900ead8e6674cf372136b86c4db8626c37a2d603f7b9e
10/0 Metal2.drawing 284 201560 219c05139c7d0ec594f09b85c63b69629cd41ec5d759e07ec607994f3a8de569
10/2 Metal2.pin 72 1906 5a6b0eb12b85811bdcc30ab66ab59460a2d8e9db755c75b90ae727ed10bc7063
10/22 Metal2.filler 1 127428 5d58a783c4e779c0b8e7e4950ae69e8d175a9cd7474dca8903397d0dc8823dd3
10/23 Metal2.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
10/25 Metal2.text 66 1886 bbc44b3d5daebdc5c5cfa3850c35ae02d7402f685c7b61c6eade846ff2dfc14d
10/29 Metal2.res 26 2 59cf0503066bbb94ecd725c2dcb641a8175915f2f00d588c2c4dac4c4b28d0b5
14/0 pSD.drawing 216 367 1d0462ffba06eef3e4e637e90b7f3c7cb7fbff02d2f24b820b355ea53b0a65c3
16/0 DigiBnd.drawing 139 71 9c93df95e9cc804e424d2331f352184ffc54c49b9607318ada9a33a1b394d5f6
19/0 Via1.drawing 177 14432 071cf02f115b7508091388332fdf6963b53ccd1cbf19e5c8f7730135eb48fc9e
25/0 SRAM.drawing 25 8 3a3c6e9d2e8cd0841c50cedeaf827cb5e99bb881b5bca7d204299e16879f5158
28/0 SalBlock.drawing 7 2 c1a30f162d45c542dee92dfb9d93787c6619ef5a259e754e8a6906f4639bc48d
29/0 Via2.drawing 182 31876 02b74fb9a5174d7b3129c3443f1809f2554db1220a0dbabba69b59114defc39b
30/0 Metal3.drawing 234 98956 0fec50e01f8872926b7a23d7323d3f240a7b2618ee651db9c5ea950dcee2d1d5
30/2 Metal3.pin 60 908 989f590579763179c055ecab61253db02fac22bf48eb00af95d3aeec4781f26b
30/22 Metal3.filler 1 89598 6600b52bacad1ed3152488607d5c7deaf48364a1e203be0a1cd4d27437207b53
30/23 Metal3.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
30/25 Metal3.text 54 858 9296df5318547c6162f4bc36b4e092938421ea5c31774ba72559769f9205b3fd
30/29 Metal3.res 23 3 eb4339a72273da3189170ff2990703545ccdd693d9de59e6963b6cafc4b0a148
31/0 NWell.drawing 219 263 f7c161c8ac3fa57be93f1ff4d7b0902232bdfe257d695017c361351089a91617
39/0 EdgeSeal.drawing 1 24 ad1e3573247a0aae9a8f4d1e761c9b91d7130a91ff5c5e077da95b7817cab06a
39/4 EdgeSeal.boundary 1 1 7d3ef25387422d7c7c12d5dd052902b944bfc3ad550357af63324a9ab1842d56
40/0 Substrate.drawing 27 60 bb256993a23b3bad662e77cd9db986bf5f335039cfa3471a48df5fdb0a5af46f
41/0 dfpad.drawing 2 1 7a5ee27b36d3e9d227a66998ebc4d068021bb95ba1007345af5df4deabe73f1d
44/0 ThickGateOx.drawing 15 9 429f7b31a088ec0c3305232605b77c15dd31deaf027f0250fdbbb450bb534ff6
49/0 Via3.drawing 73 16137 15c6548f1cac61a438c9ca1267cb922931fe95f90d56abdd5bd7c147375c02ca
50/0 Metal4.drawing 96 15488 1869029559b7339072a5da6bad45e704ed83a84c0a5213491a6dcd5b9ba09a2c
50/2 Metal4.pin 19 640 85ad347c22873b8a8531d1889ef5ac068ad7081ffbb969bad7dd90066ad3b38e
50/22 Metal4.filler 1 105074 43dc2af500235e393e4303b7dde8773415b5aec2008c7cf9eb887c8615c2602e
50/23 Metal4.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
50/25 Metal4.text 19 640 5afeb04556c4b6ed18b544c7dadc5230cdc39db707f362e8d8daad535cfd7239
63/0 TEXT.drawing 71 129 daab681fd28c749420e2d6ade2b239430a5be23a063c05eaf230efb9b119f27b
66/0 Via4.drawing 26 18223 cc36bfac73f1339a73cefee36cc9b56a61f1204a8cbbf444c5c704fcd25b16c7
67/0 Metal5.drawing 38 5420 418fc233066e8f36bf7878238bcafd644e2e48a96f5537b53d6c5caf35eaadba
67/2 Metal5.pin 15 112 445a22f8f5e211ec3f0ce03741c139c8d46ddb23696f3e9c88e4ba6cfa72c4a4
67/22 Metal5.filler 1 131945 aaf03de14620e8f795b26b7b3c7b293a16fca8364fc655c1ba06b38a08f78591
67/23 Metal5.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
67/25 Metal5.text 15 112 4f57e807fa1b14963a9de12a149d2d12b3dad0d7f0d25fcd412fbc67c35754a9
99/31 Recog.diode 18 13 0b54859022e4f363faaf2ac4d37368552c2cfb55ca57dabf5f6c4b7d765b9a0b
111/0 EXTBlock.drawing 7 2 e36b755a052c520361fc5cb0f25807a2411ddc9b4ef9bca995e9b58d48142706
125/0 TopVia1.drawing 15 17733 2a7308133f64b10c29aa539328a6293974b55ba6fbef5955503282843d3add98
126/0 TopMetal1.drawing 33 182 601f3c06b2d2eb4a41efd6bce9606013b5d7f7329cadcf05b7f6ec0a80326e2d
126/2 TopMetal1.pin 15 112 445a22f8f5e211ec3f0ce03741c139c8d46ddb23696f3e9c88e4ba6cfa72c4a4
126/22 TopMetal1.filler 1 15017 0ac160e73ab215255b036412fa763371427f1b874f55e196f67e3b84f9520728
126/23 TopMetal1.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
126/25 TopMetal1.text 15 112 69ef33141041f08ddcff4cd882309db50ec49f564b0682613e35eb5de1157def
133/0 TopVia2.drawing 21 10799 8ced3d6e5ea6bbb655a316754194cacafb24a16077dd49d95221019662fea82e
134/0 TopMetal2.drawing 28 359 f4df0a8de80fc8701348a351a96860631d1ca55ec8f62cfe263dc6e5881a8b03
134/2 TopMetal2.pin 15 145 fb854679d9478dcb94f3d2f380a8232c43571a792b9f137ed5e6728ed7c896a3
134/22 TopMetal2.filler 1 20224 d8cba2f9086d2bd70efcaa1b3b0ba3d4b1279cde957bc5aee48681e1ce660776
134/23 TopMetal2.nofill 1 55 ffc41682d386dbbe8168fa674ed74421589deedbc590e256397f30b0e7cca90f
134/25 TopMetal2.text 15 145 5f942959526de64e48409239dac16e56e0fcc1135b4d1d1d07aa6f5f8553b089
189/4 prBoundary.boundary 83 78 a5d35af4ae994d87df6c029694c4358ffdd331021f4d78a848d0fb8d18b366b9
235/4 - 6 2 1a73d484ace7f16f3f26740cb44c813fa2d788092f48f43815ae43cf492aa8d5
