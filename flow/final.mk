# The folder under the top's build that holds its final layout. The top's own checks, its
# hand-off and the release run read it, and the flow stages of both levels do not.
# TOP_FINAL=eco gives release 1.1's top back.
TOP_FINAL ?= eco_function

# The target that builds the final top after release 1.1's layouts, the ECOs in the order
# made, and the sign-off configuration.
top_target_eco =
top_target_eco_function = eco-function-top
top_ecos_eco = eco
top_ecos_eco_function = eco eco_function
top_signoff_eco = tde_top
top_signoff_eco_function = tde_top_eco
TOP_FINAL_TARGET := $(top_target_$(TOP_FINAL))
TOP_ECOS := $(top_ecos_$(TOP_FINAL))
TOP_SIGNOFF := $(top_signoff_$(TOP_FINAL))
$(if $(TOP_SIGNOFF),,$(error TOP_FINAL=$(TOP_FINAL) is neither eco nor eco_function))

# the design description that the configuration reads, with the top's sources and bench
TOP_DESIGN := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' \
	signoff/$(TOP_SIGNOFF).toml)
$(if $(TOP_DESIGN),,$(error signoff/$(TOP_SIGNOFF).toml names no design description))
