# Launch revision: the launch port mask as a functional ECO on the 1.15 GHz revision
#
# The RTL and bench changes are patches in eco/launch, applied to a copy of rtl/ and tb/ in
# build/launch/src. The committed RTL stays that of release 1.0.

LAUNCH_ROOT = $(BUILD_ROOT)/launch
LAUNCH_SRC = $(LAUNCH_ROOT)/src
LAUNCH_PATCHES := $(wildcard eco/launch/*.patch)

.PHONY: launch-src
launch-src: $(LAUNCH_SRC)/patched

$(LAUNCH_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*) $(LAUNCH_PATCHES) eco/launch.mk
	rm -rf $(LAUNCH_SRC) && mkdir -p $(LAUNCH_SRC)
	cp -r rtl tb $(LAUNCH_SRC)/
	for patch in $(LAUNCH_PATCHES); do \
	  patch -d $(LAUNCH_SRC) -p1 --forward --no-backup-if-mismatch --quiet <$$patch || exit 1; \
	done
	touch $@
