# Release 1.1 (commit 57b0553, run R27): SHA-256 of both levels' final database, DEF and GDS, paths
# counting from the build folder. The database and GDS sums are those of the release's hand-off
# manifest; the DEF sums were read from the same run's build. flow/revision_b.mk checks a rebuilt
# base against this list before the ECO stage runs.
f92e8b1693fe4247149ca5e21773db306d3fee1f8fbb3700becf2747bd8e7c3b  mapping_slice/final.odb
c0615855668ba680b50868901901820f3063de553e3600975857ce16c7abf794  mapping_slice/final.def
d6a73f6dbf16e91072eec1663d80bad578fcb3abf45c61ad249a398c9cfe56a8  mapping_slice/final.gds
845bbd2ba97a5f71e42e2c63918d83604722e6e4d238e28ab0a6c1d29ad861bf  mapping_engine/final.odb
d7bd179370e0302b15c7ca245cd9d620b4df80ef775ef53848db9bfc4d671934  mapping_engine/final.def
b00972327f5f447f5b59daf0cae53ba225e26469d1117b08a485d75e68084d26  mapping_engine/final.gds
