497a8dee359909802257cfc56f7ddd2c06939b1961dcc6908ec7e7a2c36550ad  pair/final.def
9d180e378d1bb31dc120b5f7e9c19926abe255599c3c2530c49c996cdedd7f0b  top/final.def
