# written by make eco-base-digests, the GDS digest by scripts/gds_digest.py
98e9ca72d2d075bc9305177d46f6b8de44f8e6bac8d210731affcf1e0ea5832a  flow/tde_glcm/6_final.def
93c9fabc225d3326c40903875b7fefc8bbd322642f4371d75a5082a6d81f1bd6  flow/tde_top/eco/6_final.def
ec8074f1bbd3ca030d7b9e576d7ff5e7fac8b6252929f67e06f1542c2e064dfd  flow/tde_glcm/6_final.gds
