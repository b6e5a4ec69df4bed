thp_partition base layers: 57084 instances, sha256 44d7b52459e6236088be01f373123f5de037ba6389819938d504f1dc69b8988b
thp_top base layers: 121121 instances, sha256 6e6db3acb1858bec265ad48484ed50b396799cd20f6ded56fb83e1c135602f83
