# dpde_fast layout settings: the 1.2 GHz speed grade, by stage, where they
# differ from release 1.0's
