# Routed databases of release 1.1 (commit e21c459, run release-r02)
04f25884f19ee26aeb18cbc8ffea6e5b  ecr_router.def
045f514d131b2add49d01a2c30495924  ecr_router.odb
3ab88fbfc729d26c8c97276303f58b8b  ecr_partition.def
456e9f402c049de0c56c1c68a78b90f0  ecr_partition.odb
