# trial outline from the first synthesis of crfd16: 46% at the floorplan, about 2:1
export DIE_AREA = 0 0 340.848 172.53
export CORE_AREA = 2.16 2.16 338.688 170.37
