# Written by make release-stage-digests: release 1.1's stage databases (level, target, file, digest of the stage's inputs, sha256).
thp_partition place-thp_partition 5_place.odb 56589de4186a28a99d0493283b0ad0f17ee6cf51223de333ae1953de710282cb df20476e5f8a015b327ca776126a07eeec8538e98d8633a276673d63d4123b04
thp_partition cts-thp_partition 6_1_cts.odb cdb2d994aa360621bdbdaea811bf09d0b9ead8e0b31e5983621e58cbf95a5186 e07ebcf93c30d857f58b93b467ada7a1dc79ded5bc95c3ba74e8b1e0e0f50e91
thp_partition grt-thp_partition 6_2_grt.odb e5ec8f7dea8c86492a75680027e91ad239b36d995af2719d2cb839d4e2f44ddb df523b465c8239910b63477e2b880d31a89266d58a740776929a1b8c95e428ed
thp_partition route-thp_partition 6_3_route.odb bdfb253aea0fffe2f35b2c9d0756442414df73a00b3da17c50ef22d216be634c 1847b8abab454a954bb1be82343778a04c8f0bd001ea70a6fd76c433f74562dd
thp_partition eco-thp_partition 6_4_eco.odb 3535a3c0e4dabc6684f6ae2aa74a81a7dc9df268812826887248b854999f896e 68d46e3e8e3d6c95ae7b61fb27317b1516519856a1e4c51e355ad5f8025c06f1
thp_partition finish-thp_partition 6_final.odb d966ed218c93918bed9b6a36f88ad7c4e3a3776253b1067b5862edaccdcf454e 68d46e3e8e3d6c95ae7b61fb27317b1516519856a1e4c51e355ad5f8025c06f1
thp_top place-thp_top 5_place.odb 867b526d74ed6f8bbe948cf85e04e99d5faafa3d79537c818db9b681820a15d4 edb93e4a741f62bb32319ae878945b9db964e9613ebc636780231464c128d216
thp_top cts-thp_top 6_1_cts.odb 59406b467fe05fc88f6b9f01c4faeb08ce49821036e1d6fbfe86e60ee1b4392f 9b5c5789844840289ec65b304bcf79104665993cd6362f507b66d59872955e62
thp_top grt-thp_top 6_2_grt.odb 3bef8bb6e9aaf8f3c8a858ab20cf9bb956d5b7e80b1669633199381ece6e6c83 3ad5ad2700dbbc241621195fbefd8e8fcf4a7e010e32539da7ae885b71c53bec
thp_top route-thp_top 6_3_route.odb 3cd1677b8ef55643fc0c38071857e7f94dced48261f96b892efaf1692cdf6b83 d80f67868238c1f7d30ae1536a1f071c8e55047c3ac62f7dc3e912eca4f46b8e
thp_top eco-thp_top 6_4_eco.odb 9f0bde142ad530c5b61497ec86e57c0438184f3959370b96807db8d144585d3c d66cc9588456e66f74988a436433ba90d51a32254c4ffa96324488694c2c30f9
thp_top finish-thp_top 6_final.odb 553fb6ba3dd9b08cbd164d4fc07f6ab125975ae808843e76c42b144dedfdc9ad d66cc9588456e66f74988a436433ba90d51a32254c4ffa96324488694c2c30f9
