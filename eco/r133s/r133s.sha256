# generated from run r133s_1 (make r133s at commit 8aabef9): the base layers of r133s are fixed by these
1e747df6fd690c8db0027e604b82a5eccdd26547c00ed114df71ef6a9995f4cc  build/r133s/bsf_chip.v
a1d123a729bc8cb22bf858831b6406d6fb6179fa4274d10324934afbb35e67d1  build/r133s/bsf_chip.def
