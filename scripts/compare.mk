# REBUILD COMPARISON
# md5 of every stage's database of this build against another build of the same commit and thread count
# (OTHER_BUILD), with the first stage that differs at each level; fails when any stage or stamp differs.
.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "FAILED: set OTHER_BUILD to the other build's root"; exit 1; }
	scripts/compare_builds.sh $(BUILD_ROOT) $(OTHER_BUILD)
