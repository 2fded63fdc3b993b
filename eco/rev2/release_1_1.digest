# written by eco/rev2/layout_digest.py record with KLayout 0.30.12 from build/backend/eco.def (sha256 67b48671e7c5a7860d0b7400cd826d2fa37bbd719a1b19d50118ea401b256ce0) and build/backend/final.gds
placement 57ef837e79402acb19ead014c42b2fe7acfc3cf3f96984b081732c1ba986ee05 107162
placement-table 0 1686 7d938263b000f228 7db2ee42
placement-table 1 1690 4aa6439d40b3d3ca 74e3c286
placement-table 2 1711 8ca0e6b5eff170ad 99d6928b
placement-table 3 1631 4e6b23a8e8d318c5 87b76fdf
placement-table 4 1716 f78c4e95fa43fcd8 c81b2d5c
placement-table 5 1646 b23ea77b13010450 c8ad2ad5
placement-table 6 1624 4e49a7cc861e8979 6b7d39c3
placement-table 7 1655 6c09eee074118398 f0aaa0c4
placement-table 8 1645 2f609febb81c3973 2b058272
placement-table 9 1713 c42f8e8d5cf4e9be 481d4851
placement-table 10 1668 d0bd2a781abe45fb 3c26c1cd
placement-table 11 1635 136186107b37f790 64cbfffa
placement-table 12 1680 22ce9d9262d96f2a 682b77a5
placement-table 13 1631 3f2bf58bfb096005 ed099890
placement-table 14 1686 cef72a67580e4be3 f833de3a
placement-table 15 1653 fa865d6cebc45a1e 4e452c75
placement-table 16 1650 871e782c319f169a f3f449b4
placement-table 17 1665 8acd066c2c95896c 79fdc48c
placement-table 18 1687 5da20e345450d783 306248bd
placement-table 19 1704 e8394195664440cf c50cb116
placement-table 20 1703 31d1e269220811c4 fc586945
placement-table 21 1728 649e8e3f76c537b9 fe25298d
placement-table 22 1695 e721e19eafbaa0be e70674e0
placement-table 23 1643 519dd22ff282a5ab 84bba6b1
placement-table 24 1690 3048f70aaa5622d0 cbe129e5
placement-table 25 1708 c26de000645d3d76 7fb611b5
placement-table 26 1665 f7f7f4cfd1b8f7c2 a0950438
placement-table 27 1680 6caf5956c2b5023f 25baf023
placement-table 28 1705 5e5aa34b0b2c23f5 79646178
placement-table 29 1622 385bc06756643ea1 76f806bf
placement-table 30 1668 3ada112baef64bf1 d43ae153
placement-table 31 1673 a194e6140e457df7 4a613cba
placement-table 32 1699 6edcea8d1de46a8a 1b0ed287
placement-table 33 1680 aa69405bcbc6d622 912ac190
placement-table 34 1691 c308508fbcf0757b 3ea717b3
placement-table 35 1625 a2c31524b8bcb530 c8203543
placement-table 36 1685 64e851bda27b8bb9 5ac3f223
placement-table 37 1665 902ddc0840afc207 3566e9fa
placement-table 38 1635 15ad824cd00eb7be 84bcd93c
placement-table 39 1732 ea39683c0c7a10c2 a31cf488
placement-table 40 1676 fd6f2870a6e132f0 7010c156
placement-table 41 1604 fbe2fd124fb70189 200c4d80
placement-table 42 1692 b3667792973eba18 c83b2ec2
placement-table 43 1655 c28f283325db8730 204a3812
placement-table 44 1648 a84f2f35b681b0d0 26d9fc6b
placement-table 45 1712 7529bc2e955a7020 fafbc1ea
placement-table 46 1696 51e865c585733a7d 5fdc8a7a
placement-table 47 1619 fe510cf51eb0f763 06afe4d9
placement-table 48 1612 9a14a34e8beaffbd afb76f63
placement-table 49 1678 dfd6acd9c1f70131 98f4c5f3
placement-table 50 1723 9f6b7423f6e70465 b86da799
placement-table 51 1657 53fe40648b4a437b 948894ab
placement-table 52 1740 b47d66400092ce19 82cd6fa9
placement-table 53 1643 9dcd420f840be2e9 d9090f62
placement-table 54 1656 9e89ef9a5268c3fa bcd380c0
placement-table 55 1687 cb9c978f74e5837d 9a48be12
placement-table 56 1667 2cc3ebab6f3b41fc 5c081ee1
placement-table 57 1670 f58b952e58870dc3 d776204e
placement-table 58 1687 cf0428278c81466b f5a03887
placement-table 59 1702 aea55cd966c77a71 87eb237b
placement-table 60 1645 df268cc9a67565b4 d41c5488
placement-table 61 1673 d52f46b9d442f6a5 0b626525
placement-table 62 1703 0cd12a77a98ee9ce 1f52e5cc
placement-table 63 1749 bb6004424514fe86 658b4502
placement-table 64 1706 261c2fce8ddca323 e459de76
placement-table 65 1655 e4bf638efe3a7aa6 4c67453e
placement-table 66 1671 764d5c3dbe8d07ae 19de149d
placement-table 67 1713 df305ff23543abc9 f94c8e9d
placement-table 68 1665 388b5a2d42c56c89 2694c8ea
placement-table 69 1685 e0718d3f85d8863c 46baca30
placement-table 70 1672 d9e0b44c66e824e9 9df3ebcc
placement-table 71 1780 0bc22304fa344d80 b8c43bed
placement-table 72 1654 1731bc6fccb37e1d ee211bc6
placement-table 73 1731 a6816fefc436bff3 003f4e49
placement-table 74 1690 05112e76d31b624a 8e22b381
placement-table 75 1641 1285b4cd416e9570 dcfa6edf
placement-table 76 1645 87c52b044094fac2 5929ec1e
placement-table 77 1635 531905d1cabbc2ce 947c2311
placement-table 78 1754 c1d65cca66a46e71 711d48f0
placement-table 79 1596 92ffccb67e43a5f3 53e8715f
placement-table 80 1640 fd3663a71b794645 7dbf3a24
placement-table 81 1676 2321cfb3d33bd815 b37ec4a5
placement-table 82 1664 1d25faefb07e1a62 3b02644a
placement-table 83 1669 ba2c2eb3ff55b02c 138cc790
placement-table 84 1620 c794dc96af44e563 f1cbd389
placement-table 85 1685 c942348bc4aba6e8 e10b2061
placement-table 86 1670 52d53f7b2757ec12 774ffece
placement-table 87 1688 16ab3da9d288fe23 6519b689
placement-table 88 1687 1a667ec54a9b7a0b 82e9e3dc
placement-table 89 1684 e129606bbe02b300 722097c7
placement-table 90 1622 3b08e69754ed764c 43c07b0c
placement-table 91 1658 b6d2f2de3ae8296b 94517383
placement-table 92 1671 ffe1a54b8aed4620 abd8545e
placement-table 93 1760 bc17cfe053050c97 ed5740f9
placement-table 94 1575 200736af6ca6f2ff 170ecf47
placement-table 95 1650 e4b09ce427063c38 2616ecdd
placement-table 96 1646 b5964f5f56be10b4 0e7ce388
placement-table 97 1698 042ace97b469560f b0044baf
placement-table 98 1660 fcf848257ff3bc4c 052d05b4
placement-table 99 1675 f7eb27b029f72ac9 6ebb8709
placement-table 100 1700 431505f2ef69417b 979894d2
placement-table 101 1696 c436708afc3d4cc3 40dfac6b
placement-table 102 1679 8d17f4b7a30445da 12699d12
placement-table 103 1693 18c63737f6765656 829d667b
placement-table 104 1630 453213f68a048439 59196576
placement-table 105 1701 39c7f5be8a2f1a23 87acec19
placement-table 106 1704 38eb53a2f4e2d87a 9f82a962
placement-table 107 1639 24bd3c47caeaf466 3faf1d0f
placement-table 108 1713 57b94f2d29ddfb4e 83f436d2
placement-table 109 1597 3e3326cbf30a68f7 c59a6551
placement-table 110 1724 ce410b49297c08be 21a59ff9
placement-table 111 1717 e59d18735aadf36c 03af0d4e
placement-table 112 1728 88b508fbe81edd68 206384b5
placement-table 113 1626 84dfaf51de15eeea cc194836
placement-table 114 1698 5a862363e4899b00 e0397e95
placement-table 115 1582 a447e3814e846416 ff9e80cb
placement-table 116 1684 7010b306954f2225 842ff248
placement-table 117 1669 1d8fb189a13b6a9d 502b3fdc
placement-table 118 1687 f68939bdf8f39f49 173b2dcb
placement-table 119 1603 eb739f3dd41b1e9a fb72cb7e
placement-table 120 1699 d90d551ddfcc23bc 790d7ee6
placement-table 121 1697 558fad5b5173c960 f03404c0
placement-table 122 1684 5e797a2803d2f691 fae172f5
placement-table 123 1749 8efe1a94adeb0b24 6add9ce8
placement-table 124 1622 361da5cbb9676725 235d9a25
placement-table 125 1684 031af2c7e05f4c0f f11f7ffd
placement-table 126 1682 8b2e3f73202a6dc8 335f0f71
placement-table 127 1684 6f4a0f8e9ea599c4 58f5f9b7
placement-table 128 1698 e2ec41d1b5e7281a 59e5a5cf
placement-table 129 1605 f3a07aadc0fa026b 1cef8d0f
placement-table 130 1713 d7d9a8502fab1dc0 9ab9f1c9
placement-table 131 1607 29cd078c8f378e8f 2c85896c
placement-table 132 1683 72a86735ffdd23a2 683c7969
placement-table 133 1677 808251587714f587 23ca442b
placement-table 134 1663 9fdfd7b2370019a0 0357a8fc
placement-table 135 1645 e86b34feba665e15 c1c48c02
placement-table 136 1608 e9d7792e5ce81745 f72c17dd
placement-table 137 1739 0028ab3ee167623f c4e0be2a
placement-table 138 1718 530c3a8874c434b2 a91d6e9c
placement-table 139 1705 d32d6c0c0a4465c0 9cee2476
placement-table 140 1670 06be194b6e95371b d2729752
placement-table 141 1577 18574ce23a79213f 856f2da4
placement-table 142 1699 1794573b74209145 3a34d6d9
placement-table 143 1648 4631af21ecff1050 6de71c08
placement-table 144 1660 ccdf58764dc22700 ea7ea32e
placement-table 145 1659 5800b1d49f4a2f73 3e67379f
placement-table 146 1717 b4a76b84d6d33a97 7bfc9ebc
placement-table 147 1648 caf920fa83ffd459 1fe0b4cb
placement-table 148 1629 7e5f022e6abaa286 909d23c4
placement-table 149 1713 0ec19a9d4dd05fe6 c620d7d5
placement-table 150 1638 3ee1e032097d2357 840fba00
placement-table 151 1698 482fc0d1381956fd 5d1d684b
placement-table 152 1652 74da24e8b2f09f4c b0b8175c
placement-table 153 1670 f72205df484d8924 6b0a7455
placement-table 154 1701 e2e0da77d8bc6c30 7d1b30f9
placement-table 155 1704 e2b9a30122b2aad1 f6e92bec
placement-table 156 1676 43269cea93dd6e32 228e4417
placement-table 157 1658 746522371364d6d2 cf3ad505
placement-table 158 1686 dfe57dfafa309799 716d132c
placement-table 159 1740 33effeac990515ef 6eed8108
placement-table 160 1690 24ea8727220061bb 0f725256
placement-table 161 1586 7d4f489cdabcdaf1 a5f72048
placement-table 162 1665 d49137a793030905 a724abff
placement-table 163 1661 9c9c879d031fff75 a820fae1
placement-table 164 1647 5479c34a3bc0fd25 f05a013c
placement-table 165 1688 276ba50d510ed0d1 5cd20b1f
placement-table 166 1669 e9ade4b46e56ec4f f635225b
placement-table 167 1707 b381e54c0535ed63 2ee839f9
placement-table 168 1580 e3e470f72b424191 91f8e669
placement-table 169 1623 50f9d8cb54684699 5d9b0c21
placement-table 170 1628 43eb42a0d4ff8b1f 6d231f16
placement-table 171 1634 c367d14a730b77e2 af18eb22
placement-table 172 1677 1f72230abda953b4 97989295
placement-table 173 1702 5afa416ee0aeb96c 72bd2881
placement-table 174 1712 0e954376ec3dbec5 1be65a6b
placement-table 175 1747 a7268bcebfc1ceb3 b682796c
placement-table 176 1577 36800960159340c9 471b541c
placement-table 177 1728 f50118306b581ca6 ea4aa55d
placement-table 178 1758 e9b5a7a9d7f22f99 e2a67247
placement-table 179 1700 7d6d9c70c2ca7d15 de9c2e0e
placement-table 180 1718 ddf2c115b0a6029d 00148709
placement-table 181 1651 c50d94ee23a72347 1805ba53
placement-table 182 1642 19371987e97d7e17 f7b6a70d
placement-table 183 1659 cb16b90683bb42f5 bdb56376
placement-table 184 1650 36e80816d430cb4a 7fa2a240
placement-table 185 1683 8381f89acf679b9c b3debca6
placement-table 186 1748 eb0293df87a3bcfc 0e0c9ae8
placement-table 187 1758 8c03ecf6fe926022 bb270684
placement-table 188 1661 1b9d58fcfd9eb35c 51f64913
placement-table 189 1723 c3df284d20bf5761 30a085f5
placement-table 190 1664 83e2d928217fe618 b7c740a8
placement-table 191 1722 0cab504482841ffb 13175d6c
gds 1/0 2ec540a8c89bdd63970377f5561550683296669f6f4fe2ebb16ed33c91ef4fdf 3292840
gds 1/22 bef23f4f23a275871628124bb519910259173bc79a22d52c771e8ea689e8b8d3 49329
gds 5/0 1e54316e4b31595dcbf1df57e9233747106a640d02eb0f134fde083cfe7f04d0 2609148
gds 5/22 e17f5fc30971ee6c88fe4f6994963d48995b6d00f04924b8b29c1201b22428f3 98658
gds 6/0 dacf07cb63a0827bd8c7bc412f0d234bc24fa07fbb74e9f7a9147e6185113624 13234818
gds 8/0 f3d9e09e504d0d519c2745e34dc4ec8ea4d3c78979c9e532d2c51ad16f81a76e 5393670
gds 8/2 95410605121967ab279182fe0530650b59e1afc5217eb4ea0dc39bedc54b034e 528314
gds 8/22 9de0f6611579adc27a813e582a5873c4e31b790eeb909dc40924a3fc796137c7 111056
gds 8/25 c9a50e3afe572f3bb0a62502293867193c103fc0d8ecd8f5472ca3d5d522a3e4 366166
gds 8/29 076c4d42d52c44d2840ad238500f2cda304508fef5b86d26d66b40b77d001fff 138
gds 9/0 3cd36336e78d2a17f321d60332b2bce37e6a57642bf74568304aea52dcb092e2 67
gds 10/0 b00e5ea5470b4f1c9afc858e2a9c66abfb44a4e876cb2cbc77aedbf1f8ce943d 2619306
gds 10/2 733be3a82ed70ea7bb3c178086cd142448ab0ad2d2801b898d1ce375edba3595 2046012
gds 10/22 8d7663e99ab48458becf9921f44b3fcdb19ada048709936aec267d89ce89e28a 188098
gds 10/25 0f8cb92007855fac0cc2691e9e4f1be1df1978bfe179e073600ca97384c839db 1317724
gds 10/29 71f97ea92666d8243235ac86f11e9c65988a63279114cb6deaf19114777e443c 360560
gds 14/0 66924f50d922703c6d2f87d1bc5b0c4c930feda1c34e284c908c32ca93a54f87 681223
gds 16/0 7f050b563687778a63aaa1e3c3d4c5099fd89a978af05bc82eab0dbd3b5291f3 228428
gds 19/0 fdae6ec57b191517f467e92f9af95aad1714d27772197c1fa080b769d667c947 2192470
gds 25/0 b0cd05ead8befebf6c6ea46de62920fc6166dca0caea1f8ba28e420f69a5f64a 206784
gds 28/0 3540e09e061a7af10ee9def58cf65caaf3d52cd90d8da3392a1063a0966530f2 38
gds 29/0 1cfa661e302b5a21bea5716364360ed046304cd3f3100957492978c7a1867604 1426325
gds 30/0 e35231a6d8d16c5e62075e2f3c61eb8702297569cf4afa6a246a325437344d17 1091810
gds 30/2 db71cb2db3416f977e6d0a3843b13e52ee181a81226050de037784ae0b3bf37e 969455
gds 30/22 74bdfbb321e148563ac9199088c495cd425053716c83187673d055aa1c936cc0 151061
gds 30/25 0a2d247ed3a9c67523b9b4f6c71ee4bea79634aa2b9095af9fe1a73908d9873a 567343
gds 30/29 c2708d80e9a3453d394cf7cb34cd5cae998f922d0bbe294c709cfbcb3bcbedaf 182912
gds 31/0 68b9fe6925e99cde61d5466e32b20af5b3fa4f12db0d3dd253840a9c415b672a 522818
gds 39/0 f1581133b5fbf0e2fb2b44a7b9ba20553877bbb3dc2831346eab325ab535162e 24
gds 39/4 aed62fc386922aaa490558f0933d1e490a1ae44508579d60718f16fbd9faf60a 1
gds 40/0 08c3873953efe730ccdce223d8073945776a4294a97815da0c3f6316f05606a4 1252
gds 41/0 7a7489399db4dde5d4087037adc7824018c9abb5445685c895eebea7403357b7 59
gds 44/0 175e9c4b145645b3ad25b29dd82406a4797923e737f71df299c7fc3d235ba9ee 104
gds 49/0 3a5b3d632b2556606e3cdeb96f6069e5e87375449e43809e31cd4e94df3a466e 864518
gds 50/0 b5ac156e6ba05f1e9e19d1482041e241a7b4218f0c1e26b59ec118939961f838 141676
gds 50/2 0f64e7eccc6527866ce121aa5bd38689720de07e77273f7f961f45c297030d4e 3121
gds 50/22 76c059ec03dd7b545d1579b84b4a91a23e02e3364ed5221ffe6479bae7d47359 165069
gds 50/25 26ce9997740c5637ea9d48831bfc5ddeceefe35712a35ea686f9aaf1cfd07c20 3121
gds 63/0 4a8854917cad981ed0435806343684295d35e936998c61a3fad55c572393b0c6 2196683
gds 66/0 2b91bf59286748ae162f8afde065fc3d64eac8511114b58f0fa6b3ec9a97cccc 586943
gds 67/0 f580d407dd4637b4ce4555fce28fa9ea3d807d49cf296f895c494843c69b37d8 38283
gds 67/2 3c351cfcb3faf6b8ed420ef2bfbfccc67dfc38adecc90a13ab6ff313e060bb94 1697
gds 67/22 2bde509bf22e8e668a1675b6839e7ec2f678233f168bd7c2b5e30e839fe888a7 240199
gds 67/25 8e7fb0ca0da38f29cf82c420d2ef0012913aa24d7cd63f51f6147632891ced45 1697
gds 99/31 d4c5122d92d36fde5339f3ec511275fa9dd9301012302385d9646a2aaad16e68 1225
gds 111/0 859331a046eabef7b61da365fb01a8c8616b73f112518ce10a2cb46bbc2a5f1a 38
gds 125/0 7c90e8c5f98e86baa0006aa134e33b0174e1da017834cae6adfa5ea40623f242 269968
gds 126/0 5d489de1732cc3bf3dfe4f81e037628be0ae898bbc1e7ce62a5e3a7234c434c1 8246
gds 126/2 3c351cfcb3faf6b8ed420ef2bfbfccc67dfc38adecc90a13ab6ff313e060bb94 1697
gds 126/22 6e4c17c3e5af8ef36cf8cf6166b25b38515b1ed00a6007fb1ff3989692bf79ca 18832
gds 126/25 afce9ec3142a621e40ebfaf49c3f80389d26cc85d53ab352f2093477e1166951 1697
gds 133/0 c54b25ed0c3d7e237ed07d4003132b6e24e073cba05a39693a549ec7ad42a025 140655
gds 134/0 da92ce196696eed12bd4f4e606a5dfee7d363d27033cf7673f2c01fa9f45a677 1971
gds 134/2 ad6b507b4f779ed891275cdc773abc00ed3c4700d2b2bcc1ecf9d83535be8f3a 1326
gds 134/22 f15d9cf9b0ccca9d10fae4c698e0b87abfcd082935861e60784f93e142f5f8f6 20226
gds 134/25 7e3ca24e5a968cc792eb67e4ed5b3a52ad2df1059b5c1ce93d0d4482772ef264 1326
gds 189/4 8169c15e2ba42c964547affd01610e85333527bd1770d71f54cef4b942d00bdf 107603
