fc6bd7ec9dd3db18036de01985dc088bcee4784c5e9a518698f3892c85b7b126  build/flow/synth/bsf_chip.v
e8637da1ccb30a4f6b014ef3fe6ba09aa1fb8d88e056e4d7895f19f7f8b6bdf2  build/flow/routed/bsf_chip.def
bae15cedfab59e7fab619d273a718fa4f6c61fe6e541caaac500dd0e74636fb6  build/flow/final/bsf_chip.v
3242bb70206fcfcdc5e2c200d450da31db58320f62eea07b47f93e855ab83c22  build/flow/final/bsf_chip.def
1051aa27053cf3dc66b908a506748035afc53003a76d4146c08ad3dc7ab997c8  build/r133/bsf_chip.v
8bbf2a4c171e2281104af268c1fcd46e58e8ecf13bfe92ac44e8a4849644b42e  build/r133/bsf_chip.def
1b3f132348607d99bdd24643e03e2b6c5a232317fc2a396361ac2752b760fd46  build/r133b/bsf_chip.v
ba27ca65246d5c6ea18b870bf909bae8b53e2fbe8273986ce8bbde296f7e13b7  build/r133b/bsf_chip.def
